// Frequency CORDIC

module iqa_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,
  input  logic [1:0]  req,
  input  logic [27:0] x [2],
  input  logic [27:0] y [2],
  output logic        out_valid,
  output logic        out_stream,
  output logic [15:0] out_freq
);

  localparam int NUM_STAGES = 8;

  localparam logic signed [27:0] QUARTER_TURN = 28'sd67108864;

  localparam logic signed [27:0] ANGLE [16] = '{
    28'sd33554432, 28'sd19808338, 28'sd10466182, 28'sd5312797,
    28'sd2666708,  28'sd1334654,  28'sd667490,   28'sd333765,
    28'sd166885,   28'sd83443,    28'sd41722,    28'sd20861,
    28'sd10430,    28'sd5215,     28'sd2608,     28'sd1304
  };

  // Add four terms, a constant and a late carry-in
  // The late bit takes the free lowest place of the last carry row.
  function automatic logic [17:0] add_four(input logic [19:0] a, input logic [19:0] b,
                                           input logic [19:0] c, input logic [19:0] d,
                                           input logic [1:0] constant, input logic late);
    logic [19:0] sum_first;
    logic [19:0] carry_first;
    logic [19:0] sum_second;
    logic [19:0] carry_second;
    logic [19:0] sum_third;
    logic [19:0] carry_third;
    // verilator lint_off UNUSEDSIGNAL
    logic [19:0] total;
    // verilator lint_on UNUSEDSIGNAL
    sum_first    = a ^ b ^ c;
    carry_first  = ((a & b) | (c & (a | b))) << 1;
    sum_second   = sum_first ^ carry_first ^ d;
    carry_second = ((sum_first & carry_first) | (d & (sum_first | carry_first))) << 1;
    sum_third    = sum_second ^ carry_second ^ 20'(constant);
    carry_third  = ((sum_second & carry_second) | (20'(constant) & (sum_second | carry_second))) << 1;
    total        = sum_third + (carry_third | 20'(late));
    add_four     = total[17:0];
  endfunction

  // Find the leading one by halves
  function automatic logic [4:0] leading_one(input logic [27:0] value);
    // verilator lint_off UNUSEDSIGNAL
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    // verilator lint_on UNUSEDSIGNAL
    leading_one[4] = |value[27:16];
    half           = leading_one[4] ? {4'd0, value[27:16]} : value[15:0];
    leading_one[3] = |half[15:8];
    quarter        = leading_one[3] ? half[15:8] : half[7:0];
    leading_one[2] = |quarter[7:4];
    eighth         = leading_one[2] ? quarter[7:4] : quarter[3:0];
    leading_one[1] = |eighth[3:2];
    leading_one[0] = leading_one[1] ? eighth[3] : eighth[1];
  endfunction

  // Arbitrate, stream 0 first
  logic                  held;
  logic                  issue;
  logic                  issue_stream;
  logic                  capture_valid;
  logic                  capture_stream;
  logic                  scale_valid;
  logic                  scale_stream;
  logic [NUM_STAGES-1:0] rotate_valid;
  logic [NUM_STAGES-1:0] rotate_stream;

  assign issue        = req[0] || req[1] || held;
  assign issue_stream = !req[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      held           <= 1'b0;
      capture_valid  <= 1'b0;
      capture_stream <= 1'b0;
      scale_valid    <= 1'b0;
      scale_stream   <= 1'b0;
      rotate_valid   <= '0;
      rotate_stream  <= '0;
      out_valid      <= 1'b0;
      out_stream     <= 1'b0;
    end else begin
      held           <= req[0] && (req[1] || held);
      capture_valid  <= issue;
      capture_stream <= issue_stream;
      scale_valid    <= capture_valid;
      scale_stream   <= capture_stream;
      rotate_valid   <= {rotate_valid[NUM_STAGES-2:0], scale_valid};
      rotate_stream  <= {rotate_stream[NUM_STAGES-2:0], scale_stream};
      out_valid      <= rotate_valid[NUM_STAGES-1];
      out_stream     <= rotate_stream[NUM_STAGES-1];
    end
  end

  // Gate the datapath clock
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = issue || capture_valid || scale_valid || |rotate_valid;

  iqa_clock_gate u_gate (
    .clk      (clk),
    .enable   (gate_enable),
    .rst_next (rst_next),
    .scan_en  (scan_en),
    .gclk     (gated_clk)
  );

  // Find the leading one of each stream's larger part
  // The ones' complement stands in for the magnitude here, which keeps the
  // carry chain of a negation out of the arbitration cycle. The bit length
  // is the position plus one, and it is one short only for a part equal to
  // -2^length, which the next cycle corrects. Parts of 0 and -1 give
  // position 0 and are shifted right correctly by one.
  logic [4:0] position [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      position[s] = leading_one((x[s] ^ {28{x[s][27]}}) | (y[s] ^ {28{y[s][27]}}));
    end
  end

  // Capture the vector
  // Stream 1 waits a cycle when both streams ask at once and is then read
  // from the port again. Its correlator holds the sums until its next
  // sample, at least four cycles on.
  logic [27:0] capture_x;
  logic [27:0] capture_y;
  logic [4:0]  capture_position;

  always_ff @(posedge gated_clk) begin
    if (req[0]) begin
      capture_x        <= x[0];
      capture_y        <= y[0];
      capture_position <= position[0];
    end else begin
      capture_x        <= x[1];
      capture_y        <= y[1];
      capture_position <= position[1];
    end
  end

  // Normalize to 16 significant bits
  // A right shift of (v << 16) by the bit length gives both the left and the
  // right normalizing shift. A part equal to -2^length takes one more bit
  // of shift.
  logic [27:0]        power_mask;
  logic               length_short;
  logic signed [43:0] extended_x;
  logic signed [43:0] extended_y;
  logic        [18:0] shifted_x;
  logic        [18:0] shifted_y;
  logic signed [17:0] normal_x;
  logic signed [17:0] normal_y;

  always_comb begin
    power_mask   = 28'hfff_fffe << capture_position;
    length_short = (capture_x == power_mask) || (capture_y == power_mask);
    extended_x   = $signed({capture_x[27], capture_x, 15'd0});
    extended_y   = $signed({capture_y[27], capture_y, 15'd0});
    shifted_x    = 19'(extended_x >>> capture_position);
    shifted_y    = 19'(extended_y >>> capture_position);
    normal_x     = length_short ? shifted_x[18:1] : shifted_x[17:0];
    normal_y     = length_short ? shifted_y[18:1] : shifted_y[17:0];
  end

  // Pre-rotate into the right half plane
  logic [17:0]        start_x;
  logic signed [17:0] start_y;
  logic [1:0]         start_quadrant;

  always_comb begin
    if (capture_x[27] && !capture_y[27]) begin
      start_x        = normal_y;
      start_y        = -normal_x;
      start_quadrant = 2'd1;
    end else if (capture_x[27]) begin
      start_x        = -normal_y;
      start_y        = normal_x;
      start_quadrant = 2'd2;
    end else begin
      start_x        = normal_x;
      start_y        = normal_y;
      start_quadrant = 2'd0;
    end
  end

  // Register the start vector
  logic [17:0]        scale_x;
  logic signed [17:0] scale_y;
  logic [1:0]         scale_quadrant;
  logic [2:0]         scale_up;

  always_ff @(posedge gated_clk) begin
    scale_x        <= start_x;
    scale_y        <= start_y;
    scale_quadrant <= start_quadrant;
  end

  // Copy the sign of y for the x half, the angle and the y half of the first stage
  // One register for each, kept apart in synthesis. The sign of y steers
  // every adder of the next stage, and placement buffered that select of
  // over 110 loads into a slow tree.
  for (genvar c = 0; c < 3; c++) begin : g_scale_up
    logic up;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      up <= !start_y[17];
    end

    assign scale_up[c] = up;
  end

  // Decode the pre-rotation angle
  logic signed [27:0] start_angle;

  always_comb begin
    case (scale_quadrant)
      2'd1:    start_angle = QUARTER_TURN;
      2'd2:    start_angle = -QUARTER_TURN;
      default: start_angle = '0;
    endcase
  end

  // Rotate twice per stage
  // The angle of a stage's second rotation is added one stage later, so that
  // every angle sum is selected by register outputs and never waits for the
  // sign that the stage itself computes.
  logic [17:0]           rotate_x    [NUM_STAGES-1];
  logic signed [17:0]    rotate_y    [NUM_STAGES-1];
  logic signed [27:0]    rotate_z    [NUM_STAGES];
  logic [NUM_STAGES-1:0] rotate_late;
  logic [NUM_STAGES-2:0] rotate_up_x;
  logic [NUM_STAGES-2:0] rotate_up_z;
  logic [NUM_STAGES-3:0] rotate_up_y;

  for (genvar k = 0; k < NUM_STAGES; k++) begin : g_stage
    localparam int FIRST  = 2 * k;
    localparam int SECOND = 2 * k + 1;

    logic signed [19:0] x_in;
    logic signed [19:0] y_in;
    logic signed [27:0] z_in;
    logic               first_up_x;
    logic               first_up_z;
    logic               second_up;
    logic signed [27:0] z_next;

    // Add the pending angle and the first one
    if (k == 0) begin : g_first
      assign first_up_x = scale_up[0];
      assign first_up_z = scale_up[1];
      assign x_in       = {2'b00, scale_x};
      assign y_in       = 20'(scale_y);
      assign z_in       = start_angle;
      assign z_next     = z_in + (first_up_z ? ANGLE[0] : -ANGLE[0]);
    end else begin : g_next
      localparam logic signed [27:0] UP_UP     = ANGLE[FIRST-1] + ANGLE[FIRST];
      localparam logic signed [27:0] UP_DOWN   = ANGLE[FIRST-1] - ANGLE[FIRST];
      localparam logic signed [27:0] DOWN_UP   = ANGLE[FIRST] - ANGLE[FIRST-1];
      localparam logic signed [27:0] DOWN_DOWN = -(ANGLE[FIRST-1] + ANGLE[FIRST]);

      logic signed [27:0] z_sum [4];

      assign first_up_x = rotate_up_x[k-1];
      assign first_up_z = rotate_up_z[k-1];
      assign x_in       = {2'b00, rotate_x[k-1]};
      assign y_in       = 20'(rotate_y[k-1]);
      assign z_in       = rotate_z[k-1];

      // Add every step and select by the signs
      assign z_sum[3] = z_in + UP_UP;
      assign z_sum[2] = z_in + UP_DOWN;
      assign z_sum[1] = z_in + DOWN_UP;
      assign z_sum[0] = z_in + DOWN_DOWN;
      assign z_next   = z_sum[{rotate_late[k-1], first_up_z}];
    end

    always_ff @(posedge gated_clk) begin
      rotate_z[k]    <= z_next;
      rotate_late[k] <= second_up;
    end

    // The last stage needs only its second sign
    if (k < NUM_STAGES - 1) begin : g_vector
      logic               first_up;
      logic signed [19:0] x_step_first;
      logic signed [19:0] y_step_first;
      logic signed [19:0] x_step_second;
      logic signed [19:0] y_step_second;
      logic signed [19:0] q;
      logic signed [19:0] p;
      logic signed [19:0] q_step;
      logic signed [19:0] p_step;
      logic        [SECOND:0] x_low;
      logic        [SECOND:0] y_low;
      logic               x_carry;
      logic               y_carry;
      // verilator lint_off UNUSEDSIGNAL
      logic signed [19:0] y_first;
      // verilator lint_on UNUSEDSIGNAL
      logic        [17:0] x_second [2];
      logic signed [17:0] y_second [2];

      if (k == 0) begin : g_first_y
        assign first_up = scale_up[2];
      end else begin : g_next_y
        assign first_up = rotate_up_y[k-1];
      end

      assign x_step_first  = x_in >>> FIRST;
      assign y_step_first  = y_in >>> FIRST;
      assign x_step_second = x_in >>> SECOND;
      assign y_step_second = y_in >>> SECOND;

      // Form both outcomes of the second rotation from the stage inputs
      // The first rotation adds q to x and p to y, each with a carry-in.
      // Its result shifted right by SECOND equals the shifted terms plus the
      // carry out of their low bits, so each outcome of the second rotation
      // is one sum of four terms, and its sign only steers the final select.
      assign q      = first_up_x ? y_step_first : ~y_step_first;
      assign p      = first_up ? ~x_step_first : x_step_first;
      assign q_step = q >>> SECOND;
      assign p_step = p >>> SECOND;

      // Find the carries out of the low bits
      assign x_low   = {1'b0, x_in[SECOND-1:0]} + {1'b0, q[SECOND-1:0]} + (SECOND+1)'(!first_up_x);
      assign y_low   = {1'b0, y_in[SECOND-1:0]} + {1'b0, p[SECOND-1:0]} + (SECOND+1)'(first_up);
      assign x_carry = x_low[SECOND];
      assign y_carry = y_low[SECOND];

      // Take the sign of the first rotation
      assign y_first   = y_in + p + 20'(first_up);
      assign second_up = !y_first[17];

      assign x_second[1] = add_four(x_in, q, y_step_second, p_step, 2'(!first_up_x), y_carry);
      assign x_second[0] = add_four(x_in, q, ~y_step_second, ~p_step, 2'(!first_up_x) + 2'd1, !y_carry);
      assign y_second[1] = add_four(y_in, p, ~x_step_second, ~q_step, 2'(first_up) + 2'd1, !x_carry);
      assign y_second[0] = add_four(y_in, p, x_step_second, q_step, 2'(first_up), x_carry);

      always_ff @(posedge gated_clk) begin
        rotate_x[k] <= x_second[second_up];
        rotate_y[k] <= y_second[second_up];
      end

      // Copy the new sign for the next stage, the y half only where one follows
      (* keep *)
      always_ff @(posedge gated_clk) begin
        rotate_up_x[k] <= !y_second[second_up][17];
      end

      (* keep *)
      always_ff @(posedge gated_clk) begin
        rotate_up_z[k] <= !y_second[second_up][17];
      end

      if (k < NUM_STAGES - 2) begin : g_up_y
        (* keep *)
        always_ff @(posedge gated_clk) begin
          rotate_up_y[k] <= !y_second[second_up][17];
        end
      end
    end else begin : g_last
      assign second_up = first_up_x ? (y_in >= (x_in >>> FIRST))
                                  : (y_in + (x_in >>> FIRST) >= 20'sd0);
    end
  end

  // Add the last angle and take the frequency word
  // verilator lint_off UNUSEDSIGNAL
  logic signed [27:0] final_up;
  logic signed [27:0] final_down;
  // verilator lint_on UNUSEDSIGNAL

  assign final_up   = rotate_z[NUM_STAGES-1] + ANGLE[15];
  assign final_down = rotate_z[NUM_STAGES-1] - ANGLE[15];

  always_ff @(posedge gated_clk) begin
    out_freq <= rotate_late[NUM_STAGES-1] ? final_up[27:12] : final_down[27:12];
  end

  // Check the request spacing and the held vectors in simulation
  // Stream 1 is read again from the port a cycle after a shared request.
`ifndef SYNTHESIS
  logic [1:0]  check_asked;
  int unsigned check_since [2];
  logic [27:0] check_x [2];
  logic [27:0] check_y [2];

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        check_asked[s] <= 1'b0;
        check_since[s] <= 0;
      end else begin
        if (req[s]) begin
          assert (!check_asked[s] || check_since[s] >= 4)
            else $error("%m: req[%0d] %0d cycles after the previous request at %0t", s, check_since[s], $time);
          check_since[s] <= 1;
        end else begin
          check_since[s] <= check_since[s] + 1;
        end
        if (check_asked[s] && check_since[s] == 1) begin
          assert (x[s] === check_x[s] && y[s] === check_y[s])
            else $error("%m: x[%0d] or y[%0d] changed in the cycle after the request at %0t", s, s, $time);
        end
        if (req[s]) begin
          check_asked[s] <= 1'b1;
          check_x[s]     <= x[s];
          check_y[s]     <= y[s];
        end
      end
    end
  end
`endif

endmodule
