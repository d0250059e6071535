// Twiddle table fill

module iqa_twiddle_init (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [63:0] table_data,
  output logic        done
);

  localparam logic [5:0] LastTick = 6'd39;

  logic        running;
  logic        datapath_clk;
  logic [5:0]  tick;
  logic [7:0]  pair;
  logic [4:0]  shift;

  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [27:0] z;
  logic signed [20:0] shifted_x;
  logic signed [20:0] shifted_y;
  logic signed [20:0] passed_x;
  logic signed [20:0] passed_y;
  logic signed [27:0] passed_z;
  logic               counterclockwise;
  logic signed [27:0] angle_step;
  logic [31:0]        even_entry;
  logic [15:0]        cosine;
  logic [15:0]        sine;

  iqa_clock_gate u_gate (
    .clk      (clk),
    .enable   (running),
    .rst_next (rst_next),
    .scan_en  (scan_en),
    .gclk     (datapath_clk)
  );

  // Count the 40 cycles of each pair of entries
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b1;
      tick        <= LastTick;
      pair        <= '1;
      shift       <= '0;
      done        <= 1'b0;
    end else begin
      if (running) begin
        if (tick == LastTick) begin
          tick  <= '0;
          pair  <= pair + 8'd1;
          shift <= '0;
        end else begin
          tick  <= tick + 6'd1;
          shift <= 5'((tick + 6'd1) >> 1);
        end
        if (tick == 6'd37 && pair == 8'd255) begin
          running <= 1'b0;
        end
      end
      if (!running) begin
        done <= 1'b1;
      end
    end
  end

  // The even and odd entry of a pair take turns in two register stages,
  // so each micro-rotation has a cycle for its barrel shift and one for
  // its add. Even entries rotate at the end of odd ticks.
  always_ff @(posedge datapath_clk) begin
    shifted_x        <= x >>> shift;
    shifted_y        <= y >>> shift;
    passed_x         <= x;
    passed_y         <= y;
    passed_z         <= z;
    counterclockwise <= !z[27];
    angle_step       <= z[27] ? angle(shift) : -angle(shift);
  end

  // Load the next entry or rotate
  always_ff @(posedge datapath_clk) begin
    if (tick == LastTick || tick == 6'd0) begin
      x <= 21'sd159188;
      y <= '0;
      z <= (tick == 6'd0) ? {3'b000, pair, 1'b1, 16'h0000} : {3'b000, 8'(pair + 8'd1), 1'b0, 16'h0000};
    end else begin
      x <= 21'(prefix_add(28'(passed_x), counterclockwise ? ~28'(shifted_y) : 28'(shifted_y), counterclockwise));
      y <= 21'(prefix_add(28'(passed_y), counterclockwise ? 28'(shifted_x) : ~28'(shifted_x), !counterclockwise));
      z <= 28'(prefix_add(passed_z, angle_step, 1'b0));
    end
  end

  // Round to 16 bits and clamp
  assign cosine = clamp(x);
  assign sine   = clamp(y);

  // Pair the even and odd entry into one word
  always_ff @(posedge datapath_clk) begin
    if (tick == 6'd36) begin
      even_entry <= {sine, cosine};
    end
  end

  // Write the pair in the cycle it completes. The tables' wrappers register
  // the word, so no copy of it is kept here.
  assign table_write   = running && tick == 6'd37;
  assign table_address = pair;
  assign table_data    = {sine, cosine, even_entry};

  function automatic logic [28:0] prefix_add(input logic [27:0] a, input logic [27:0] b, input logic carry_in);
    logic [27:0] generate_bits;
    logic [27:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 28; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    return {generate_bits[27], a ^ b ^ {generate_bits[26:0], carry_in}};
  endfunction

  function automatic logic [15:0] clamp(input logic signed [20:0] value);
    logic signed [20:0] rounded;
    rounded = (value + 21'sd4) >>> 3;
    if (rounded < 0) begin
      return 16'd0;
    end else if (rounded > 21'sd32767) begin
      return 16'd32767;
    end
    return rounded[15:0];
  endfunction

  function automatic logic signed [27:0] angle(input logic [4:0] index);
    case (index)
      5'd0:    return 28'sd33554432;
      5'd1:    return 28'sd19808338;
      5'd2:    return 28'sd10466182;
      5'd3:    return 28'sd5312797;
      5'd4:    return 28'sd2666708;
      5'd5:    return 28'sd1334654;
      5'd6:    return 28'sd667490;
      5'd7:    return 28'sd333765;
      5'd8:    return 28'sd166885;
      5'd9:    return 28'sd83443;
      5'd10:   return 28'sd41722;
      5'd11:   return 28'sd20861;
      5'd12:   return 28'sd10430;
      5'd13:   return 28'sd5215;
      5'd14:   return 28'sd2608;
      5'd15:   return 28'sd1304;
      5'd16:   return 28'sd652;
      default: return 28'sd326;
    endcase
  endfunction

endmodule
