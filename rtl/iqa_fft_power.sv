// Stage 5 bin power and RB sums

module iqa_fft_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        scan_en,
  input  logic        active,
  input  logic        start,
  input  logic        enable,
  input  logic [31:0] threshold,
  input  logic        word_valid,
  input  logic [31:0] points [4],
  input  logic [3:0]  issue_end,
  output logic [3:0]  quarter_busy,
  output logic        sums_done,
  output logic        rbs_done,
  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [8:0]  rb_index,
  output logic [34:0] rb_power,
  output logic        rb_occupied
);

  localparam logic [8:0] FirstRb [4] = '{9'd137, 9'd222, 9'd0, 9'd52};
  localparam int         NumRb       = 273;

  // Each Booth row is held with its sign bit inverted, which biases it by
  // -2^16. The bias of all sixteen rows of a bin is added back in one row.
  localparam logic [31:0] RowBias = 32'(21845) << 17;

  logic datapath_clk;

  logic [18:0][31:0]   rows    [4];
  logic [1:0][31:0]    partial [4];
  logic                square_valid;

  logic [9:0]  position;
  logic [3:0]  position_phase;
  logic [2:0]  map_head;
  logic [3:0]  map_add;
  logic [3:0]  map_start;
  logic [3:0]  map_tail;
  logic [3:0]  map_end;

  logic        power_valid;
  logic        power_last;
  logic [2:0]  head_first;
  logic [31:0] power [4];
  logic [2:0]  head_add;
  logic [3:0]  rb_add;
  logic [3:0]  rb_start;
  logic [3:0]  tail_start;
  logic [3:0]  rb_end;

  logic [34:0] head_sum    [3];
  logic [34:0] head_carry  [3];
  logic [34:0] rb_sum      [4];
  logic [34:0] rb_carry    [4];
  logic [34:0] tail_sum    [4];
  logic [34:0] tail_carry  [4];
  logic [34:0] start_sum   [4];
  logic [34:0] start_carry [4];
  logic [3:0]  sum_end;

  logic [3:0]  buffer_valid;
  logic [34:0] buffer_power    [4];
  logic [8:0]  buffer_index    [4];
  logic [3:0]  buffer_occupied;
  logic [8:0]  next_index      [4];

  logic        take;
  logic [1:0]  take_quarter;
  logic [8:0]  accepted;

  iqa_clock_gate u_gate (
    .clk      (clk),
    .enable   (active),
    .rst_next (rst_next),
    .scan_en  (scan_en),
    .gclk     (datapath_clk)
  );

  // Build the Booth rows of I*I + Q*Q
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      rows[q][16] = '0;
      rows[q][17] = '0;
      for (int i = 0; i < 8; i++) begin
        rows[q][i]         = square_row(points[q][15:0], i);
        rows[q][i+8]       = square_row(points[q][31:16], i);
        rows[q][16][2*i]   = points[q][2*i+1];
        rows[q][17][2*i]   = points[q][2*i+17];
      end
      rows[q][18] = -RowBias;
    end
  end

  // Compress the rows to two
  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < 4; q++) begin
      partial[q] <= compress(rows[q]);
    end
  end

  // Finish the bin powers
  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < 4; q++) begin
      power[q] <= finish(partial[q]);
    end
  end

  // Walk the words in order
  iqa_fft_rb_map u_map (
    .position   (position),
    .phase      (position_phase),
    .head_add   (map_head),
    .rb_add     (map_add),
    .rb_start   (map_start),
    .tail_start (map_tail),
    .rb_end     (map_end)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      power_valid  <= 1'b0;
      power_last   <= 1'b0;
      sums_done    <= 1'b0;
    end else begin
      square_valid <= word_valid;
      power_valid  <= square_valid;
      power_last   <= square_valid && position == 10'd1023;
      sums_done    <= power_valid && power_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      position       <= '0;
      position_phase <= '0;
    end else if (square_valid) begin
      position       <= position + 10'd1;
      position_phase <= (position_phase == 4'd11) ? 4'd0 : position_phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      head_first  <= {3{position == 10'd0}};
      head_add    <= map_head;
      rb_add      <= map_add;
      rb_start    <= map_start;
      tail_start  <= map_tail;
      rb_end      <= map_end;
    end
  end

  // Heads of RBs 136, 221 and 51 complete the tails in quarters 3, 0 and 2
  assign tail_sum[0]   = head_sum[1];
  assign tail_carry[0] = head_carry[1];
  assign tail_sum[1]   = '0;
  assign tail_carry[1] = '0;
  assign tail_sum[2]   = head_sum[2];
  assign tail_carry[2] = head_carry[2];
  assign tail_sum[3]   = head_sum[0];
  assign tail_carry[3] = head_carry[0];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      start_sum[q]   = tail_start[q] ? tail_sum[q] : 35'd0;
      start_carry[q] = tail_start[q] ? tail_carry[q] : 35'd0;
    end
  end

  // Run the head and RB sums in carry-save form. The sum and carry rows are
  // exact, not modulo 2^35, because every total stays below 2^35.
  always_ff @(posedge datapath_clk) begin
    if (power_valid) begin
      if (head_add[0]) begin
        {head_carry[0], head_sum[0]} <= accumulate(head_first[0] ? 35'd0 : head_sum[0], head_first[0] ? 35'd0 : head_carry[0], power[0]);
      end
      if (head_add[1]) begin
        {head_carry[1], head_sum[1]} <= accumulate(head_first[1] ? 35'd0 : head_sum[1], head_first[1] ? 35'd0 : head_carry[1], power[1]);
      end
      if (head_add[2]) begin
        {head_carry[2], head_sum[2]} <= accumulate(head_first[2] ? 35'd0 : head_sum[2], head_first[2] ? 35'd0 : head_carry[2], power[3]);
      end
      for (int q = 0; q < 4; q++) begin
        if (rb_add[q]) begin
          {rb_carry[q], rb_sum[q]} <= accumulate(rb_start[q] ? start_sum[q] : rb_sum[q], rb_start[q] ? start_carry[q] : rb_carry[q], power[q]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_end <= '0;
    end else begin
      sum_end <= (power_valid && enable) ? rb_end : 4'b0000;
    end
  end

  // Hold each finished RB with its occupancy
  always_ff @(posedge datapath_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (sum_end[q]) begin
        buffer_power[q]    <= 35'(prefix_add(37'(rb_sum[q]), 37'(rb_carry[q]), 1'b0));
        buffer_index[q]    <= next_index[q];
        buffer_occupied[q] <= at_least(rb_sum[q], rb_carry[q], {threshold, 3'b000});
      end
    end
  end

  // Pick one RB a cycle, quarter 0 first
  always_comb begin
    take_quarter = 2'd3;
    for (int q = 3; q >= 0; q--) begin
      if (buffer_valid[q]) begin
        take_quarter = 2'(q);
      end
    end
  end

  assign take = |buffer_valid && (!rb_valid || rb_ready);

  always_ff @(posedge datapath_clk) begin
    if (take) begin
      rb_index    <= buffer_index[take_quarter];
      rb_power    <= buffer_power[take_quarter];
      rb_occupied <= buffer_occupied[take_quarter];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      quarter_busy <= '0;
      rb_valid     <= 1'b0;
    end else begin
      buffer_valid <= (buffer_valid | sum_end) & ~(take ? (4'b0001 << take_quarter) : 4'b0000);
      quarter_busy <= (quarter_busy | issue_end) & ~(take ? (4'b0001 << take_quarter) : 4'b0000);
      if (take) begin
        rb_valid <= 1'b1;
      end else if (rb_ready) begin
        rb_valid <= 1'b0;
      end
    end
  end

  assign rbs_done = rb_valid && rb_ready && accepted == 9'(NumRb - 1);

  // Number the RBs of each quarter and count those accepted
  always_ff @(posedge clk) begin
    if (rst || start) begin
      next_index <= FirstRb;
      accepted   <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (sum_end[q]) begin
          next_index[q] <= next_index[q] + 9'd1;
        end
      end
      if (rb_valid && rb_ready) begin
        accepted <= accepted + 9'd1;
      end
    end
  end

  function automatic logic [37:0] prefix_add(input logic [36:0] a, input logic [36:0] b, input logic carry_in);
    logic [36:0] generate_bits;
    logic [36:0] propagate_bits;
    generate_bits    = a & b;
    propagate_bits   = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < 37; span = span * 2) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << span));
      propagate_bits = propagate_bits & ~(~propagate_bits << span);
    end
    return {generate_bits[36], a ^ b ^ {generate_bits[35:0], carry_in}};
  endfunction

  function automatic logic [69:0] accumulate(input logic [34:0] sum, input logic [34:0] carry, input logic [31:0] value);
    logic [34:0] addend;
    addend = 35'(value);
    return {((sum & carry) | (sum & addend) | (carry & addend)) << 1, sum ^ carry ^ addend};
  endfunction

  // Compare sum + carry with the limit by the sign of their difference,
  // which fits 37 bits
  function automatic logic at_least(input logic [34:0] sum, input logic [34:0] carry, input logic [34:0] limit);
    logic [36:0] first;
    logic [36:0] second;
    logic [36:0] third;
    first  = 37'(sum);
    second = 37'(carry);
    third  = ~37'(limit);
    return !(1'(prefix_add(first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1, 1'b1) >> 36));
  endfunction

  function automatic logic [31:0] square_row(input logic [15:0] value, input int i);
    logic        low;
    logic        one;
    logic        two;
    logic [16:0] magnitude;
    logic [16:0] row;
    low       = (i == 0) ? 1'b0 : value[2*i-1];
    one       = value[2*i] ^ low;
    two       = (value[2*i+1] && !value[2*i] && !low) || (!value[2*i+1] && value[2*i] && low);
    magnitude = ({17{one}} & {value[15], value}) | ({17{two}} & {value, 1'b0});
    row       = magnitude ^ {17{value[2*i+1]}};
    return 32'({!row[16], row[15:0]}) << (2 * i);
  endfunction

  function automatic logic [63:0] carry_save(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][31:0] compress(input logic [18:0][31:0] rows_in);
    logic [12:0][31:0] level_1;
    logic [8:0][31:0]  level_2;
    logic [5:0][31:0]  level_3;
    logic [3:0][31:0]  level_4;
    logic [2:0][31:0]  level_5;
    for (int k = 0; k < 6; k++) begin
      {level_1[2*k+1], level_1[2*k]} = carry_save(rows_in[3*k], rows_in[3*k+1], rows_in[3*k+2]);
    end
    level_1[12] = rows_in[18];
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

  function automatic logic [31:0] finish(input logic [1:0][31:0] rows_in);
    return 32'(prefix_add(37'(rows_in[0]), 37'(rows_in[1]), 1'b0));
  endfunction

endmodule
