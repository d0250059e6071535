// Complex multiplier with twiddle table

module iqa_cmul (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,
  input  logic        active,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_data,
  input  logic        lookup,
  input  logic [11:0] exponent,
  input  logic        butterfly,
  input  logic [17:0] data_re,
  input  logic [17:0] data_im,
  output logic [15:0] product_re,
  output logic [15:0] product_im
);

  logic        datapath_clk;
  logic [2:0]  octant;
  logic [9:0]  folded;
  logic        table_rvalid;
  logic [63:0] table_rdata;

  logic [2:0]  octant_delay  [3];
  logic        half_delay    [3];
  logic        special_delay [3];

  logic [15:0] entry_cos;
  logic [15:0] entry_sin;
  logic [15:0] first;
  logic [15:0] second;

  logic [7:0]  cos_one;
  logic [7:0]  cos_two;
  logic [7:0]  cos_negative;
  logic [7:0]  sin_one;
  logic [7:0]  sin_two;
  logic [7:0]  sin_negative;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               operand_butterfly;

  logic [18:0][35:0]  rows_re;
  logic [18:0][35:0]  rows_im;
  logic [1:0][35:0]   partial_re;
  logic [1:0][35:0]   partial_im;
  logic               partial_butterfly;

  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  logic               sum_butterfly;

  // Each Booth row is held with its sign bit inverted, which biases it by
  // -2^18. The bias of all sixteen rows is folded into the rounding row.
  localparam logic [35:0] RowBias        = 36'(21845) << 19;
  localparam logic [35:0] RoundDerotate  = 36'd16384 - RowBias;
  localparam logic [35:0] RoundButterfly = 36'd65536 - RowBias;

  iqa_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .rst_next (rst_next),
    .scan_en  (scan_en),
    .gclk     (datapath_clk)
  );

  // Fold the exponent into the first octant
  assign octant = exponent[11:9];
  assign folded = octant[0] ? 10'd512 - {1'b0, exponent[8:0]} : {1'b0, exponent[8:0]};

  iqa_sram_256x64 u_table (
    .clk    (clk),
    .rst    (rst),
    .req    (lookup | table_write),
    .we     (table_write),
    .addr   (table_write ? table_address : folded[8:1]),
    .wdata  (table_data),
    .rvalid (table_rvalid),
    .rdata  (table_rdata)
  );

  // Carry the octant along with the table read
  always_ff @(posedge datapath_clk) begin
    octant_delay[0]  <= octant;
    half_delay[0]    <= folded[0];
    special_delay[0] <= folded[9];
    for (int i = 1; i < 3; i++) begin
      octant_delay[i]  <= octant_delay[i-1];
      half_delay[i]    <= half_delay[i-1];
      special_delay[i] <= special_delay[i-1];
    end
  end

  // Pick the entry, or the constant for index 512 (exactly pi/4)
  always_comb begin
    if (special_delay[2]) begin
      entry_cos = 16'd23170;
      entry_sin = 16'd23170;
    end else if (half_delay[2]) begin
      entry_cos = table_rdata[47:32];
      entry_sin = table_rdata[63:48];
    end else begin
      entry_cos = table_rdata[15:0];
      entry_sin = table_rdata[31:16];
    end
  end

  // Map the entry to its octant
  assign first  = (octant_delay[2][0] ^ octant_delay[2][1]) ? entry_sin : entry_cos;
  assign second = (octant_delay[2][0] ^ octant_delay[2][1]) ? entry_cos : entry_sin;

  // Booth-encode the twiddle, folding in its sign
  always_ff @(posedge datapath_clk) begin
    if (table_rvalid) begin
      for (int i = 0; i < 8; i++) begin
        cos_one[i]      <= booth_one(first, i);
        cos_two[i]      <= booth_two(first, i);
        cos_negative[i] <= first[2*i+1] ^ octant_delay[2][1] ^ octant_delay[2][2];
        sin_one[i]      <= booth_one(second, i);
        sin_two[i]      <= booth_two(second, i);
        sin_negative[i] <= second[2*i+1] ^ octant_delay[2][2];
      end
    end
  end

  // Register the operands. They arrive three cycles after their lookup,
  // when the twiddle leaves the table.
  always_ff @(posedge datapath_clk) begin
    operand_re        <= data_re;
    operand_im        <= data_im;
    operand_butterfly <= butterfly;
  end

  // Build the partial product rows. A negative Booth digit gives an
  // inverted row, and rows 16 and 17 add the ones that complete them.
  always_comb begin
    rows_re[16] = '0;
    rows_re[17] = '0;
    rows_im[16] = '0;
    rows_im[17] = '0;
    for (int i = 0; i < 8; i++) begin
      rows_re[i]   = booth_row(operand_re, cos_one[i], cos_two[i], cos_negative[i], i);
      rows_re[i+8] = booth_row(operand_im, sin_one[i], sin_two[i], sin_negative[i], i);
      rows_im[i]   = booth_row(operand_im, cos_one[i], cos_two[i], cos_negative[i], i);
      rows_im[i+8] = booth_row(operand_re, sin_one[i], sin_two[i], !sin_negative[i], i);
      rows_re[16][2*i] = cos_negative[i];
      rows_re[17][2*i] = sin_negative[i];
      rows_im[16][2*i] = cos_negative[i];
      rows_im[17][2*i] = !sin_negative[i];
    end
    rows_re[18] = operand_butterfly ? RoundButterfly : RoundDerotate;
    rows_im[18] = operand_butterfly ? RoundButterfly : RoundDerotate;
  end

  // Compress the rows to two
  always_ff @(posedge datapath_clk) begin
    partial_re        <= compress(rows_re);
    partial_im        <= compress(rows_im);
    partial_butterfly <= operand_butterfly;
  end

  // Finish the sums
  always_ff @(posedge datapath_clk) begin
    sum_re        <= finish(partial_re);
    sum_im        <= finish(partial_im);
    sum_butterfly <= partial_butterfly;
  end

  // Scale and saturate
  always_ff @(posedge datapath_clk) begin
    product_re <= saturate(sum_butterfly ? sum_re >>> 17 : sum_re >>> 15);
    product_im <= saturate(sum_butterfly ? sum_im >>> 17 : sum_im >>> 15);
  end

  function automatic logic booth_one(input logic [15:0] value, input int i);
    logic low;
    low = (i == 0) ? 1'b0 : value[2*i-1];
    return value[2*i] ^ low;
  endfunction

  function automatic logic booth_two(input logic [15:0] value, input int i);
    logic low;
    low = (i == 0) ? 1'b0 : value[2*i-1];
    return (value[2*i+1] && !value[2*i] && !low) || (!value[2*i+1] && value[2*i] && low);
  endfunction

  function automatic logic [35:0] booth_row(input logic [17:0] data, input logic one, input logic two,
                                            input logic negative, input int i);
    logic [18:0] magnitude;
    logic [18:0] row;
    magnitude = ({19{one}} & {data[17], data}) | ({19{two}} & {data, 1'b0});
    row       = magnitude ^ {19{negative}};
    return 36'({!row[18], row[17:0]}) << (2 * i);
  endfunction

  function automatic logic [71:0] carry_save(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][35:0] compress(input logic [18:0][35:0] rows);
    logic [12:0][35:0] level_1;
    logic [8:0][35:0]  level_2;
    logic [5:0][35:0]  level_3;
    logic [3:0][35:0]  level_4;
    logic [2:0][35:0]  level_5;
    for (int k = 0; k < 6; k++) begin
      {level_1[2*k+1], level_1[2*k]} = carry_save(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level_1[12] = rows[18];
    for (int k = 0; k < 4; k++) begin
      {level_2[2*k+1], level_2[2*k]} = carry_save(level_1[3*k], level_1[3*k+1], level_1[3*k+2]);
    end
    level_2[8] = level_1[12];
    for (int k = 0; k < 3; k++) begin
      {level_3[2*k+1], level_3[2*k]} = carry_save(level_2[3*k], level_2[3*k+1], level_2[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level_4[2*k+1], level_4[2*k]} = carry_save(level_3[3*k], level_3[3*k+1], level_3[3*k+2]);
    end
    {level_5[1], level_5[0]} = carry_save(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    return carry_save(level_5[0], level_5[1], level_5[2]);
  endfunction

  function automatic logic [35:0] finish(input logic [1:0][35:0] rows);
    return 36'(prefix_add(rows[0], rows[1], 1'b0));
  endfunction

  function automatic logic [36:0] prefix_add(input logic [35:0] a, input logic [35:0] b, input logic carry_in);
    logic [35:0] generate_bits;
    logic [35:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 36; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    return {generate_bits[35], a ^ b ^ {generate_bits[34:0], carry_in}};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [35:0] value);
    if (value > 36'sd32767) begin
      return 16'h7FFF;
    end else if (value < -36'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
