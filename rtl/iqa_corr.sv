// Prefix correlator

module iqa_corr (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic [8:0]  cfg_window,
  input  logic [7:0]  cfg_thr,
  input  logic [16:0] cfg_power_min,
  output logic [8:0]  window,
  input  logic        smp_valid,
  input  logic [31:0] smp_index,
  input  logic [31:0] smp_r,
  input  logic [31:0] smp_r_n,
  input  logic [31:0] smp_r_l,
  input  logic [31:0] smp_r_ln,
  input  logic [2:0]  smp_sgl_err,
  input  logic [2:0]  smp_dbl_err,
  output logic        sum_valid,
  output logic [31:0] sum_index,
  output logic [27:0] sum_re,
  output logic [27:0] sum_im,
  output logic        sum_ready,
  output logic        test_valid,
  output logic [31:0] test_index,
  output logic        test_pass,
  output logic [35:0] test_mag,
  output logic        used_sgl_err,
  output logic        used_dbl_err
);

  // Partial product rows
  // Rows are added modulo 2^44, which is exact for every sum taken here.
  // The right operand is registered as eight radix-4 Booth digits, each
  // {negate, two, one}, which halves the rows of the products. A negated row
  // is inverted, and the one that this owes goes into a free low bit of the
  // next row, or of the last row for the top digit.
  function automatic logic [23:0] booth_digits(input logic [15:0] b);
    logic [16:0] bits;
    bits = {b, 1'b0};
    for (int i = 0; i < 8; i++) begin
      booth_digits[3*i]     = bits[2*i+1] ^ bits[2*i];
      booth_digits[3*i + 1] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
      booth_digits[3*i + 2] = bits[2*i+2];
    end
  endfunction

  function automatic logic [43:0] booth_row(input logic [15:0] a, input logic [23:0] digits, input int i);
    logic [43:0] extended;
    logic [43:0] magnitude;
    extended  = 44'($signed(a));
    magnitude = (digits[3*i] ? extended : 44'd0) | (digits[3*i + 1] ? extended << 1 : 44'd0);
    booth_row = (magnitude ^ {44{digits[3*i + 2]}}) << (2 * i);
    if (i > 0) begin
      booth_row[2*i - 2] = digits[3*i - 1];
    end
  endfunction

  function automatic logic [43:0] last_ones(input logic first, input logic second);
    return 44'({first & second, first ^ second}) << 14;
  endfunction

  function automatic logic [43:0] square_row(input logic [17:0] a, input int j);
    logic [43:0] extended;
    extended = 44'($signed(a));
    if (j == 17) begin
      square_row = ~(a[17] ? extended : 44'd0) << 17;
    end else begin
      square_row = (a[j] ? extended : 44'd0) << j;
    end
  endfunction

  // Clamp the window
  logic [8:0]  window_clamped;
  logic [7:0]  threshold;
  logic [16:0] power_min;

  always_comb begin
    if (cfg_window < 9'd32) begin
      window_clamped = 9'd32;
    end else if (cfg_window > 9'd352) begin
      window_clamped = 9'd352;
    end else begin
      window_clamped = cfg_window;
    end
  end

  // Latch the configuration
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      window    <= window_clamped;
      threshold <= cfg_thr;
      power_min <= cfg_power_min;
    end
  end

  // Decide which reads this sample uses
  logic [12:0] count;
  logic        enter_product_on;
  logic        leave_power_on;
  logic        leave_product_on;
  logic [2:0]  used_reads;
  logic        sample_sgl;
  logic        sample_dbl;
  logic        sample_ready;

  always_comb begin
    enter_product_on = count[12];
    leave_power_on   = count >= {4'd0, window};
    leave_product_on = count[12] && (count[11:0] >= {3'd0, window});
    used_reads       = {leave_product_on, leave_power_on, enter_product_on};
    sample_sgl       = |(smp_sgl_err & used_reads);
    sample_dbl       = |(smp_dbl_err & used_reads);
    sample_ready     = count[12] && (count[11:0] >= {3'd0, window} - 12'd1);
  end

  // Count samples since the last restart
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      count <= '0;
    end else if (smp_valid) begin
      if (sample_dbl) begin
        count <= 13'd1;
      end else if (count != '1) begin
        count <= count + 13'd1;
      end
    end
  end

  // Step the sample through its passes
  // Bit k is set k cycles after smp_valid.
  logic [11:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], smp_valid};
    end
  end

  // Hold the sample's controls and reads
  // Samples are at least four cycles apart, so these stay put up to the
  // update of the product sums. The power sum is updated a cycle later and
  // takes its own copy. The first sample after a restart clears the sums,
  // which keeps the restart off the adders.
  logic        sample_enter_product;
  logic        sample_leave_product;
  logic        sample_leave_power;
  logic [1:0]  sample_clear;
  logic        sample_ready_held;
  logic        sample_sgl_held;
  logic        sample_dbl_held;
  logic [31:0] sample_index;
  logic [31:0] sample_r_l;
  logic [31:0] sample_r_ln;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_enter_product <= enter_product_on && !sample_dbl;
      sample_leave_product <= leave_product_on && !sample_dbl;
      sample_leave_power   <= leave_power_on && !sample_dbl;
      sample_ready_held    <= sample_ready && !sample_dbl;
      sample_sgl_held      <= sample_sgl;
      sample_dbl_held      <= sample_dbl;
      sample_index         <= smp_index;
      sample_r_l           <= smp_r_l;
      sample_r_ln          <= smp_r_ln;
    end
  end

  // Copy the clear for each product sum
  // One register per sum, kept apart in synthesis. A single clear drove
  // 110 loads, and placement buffered that select into a slow tree.
  for (genvar k = 0; k < 2; k++) begin : g_clear
    logic clear;

    (* keep *)
    always_ff @(posedge clk) begin
      if (smp_valid) begin
        clear <= sample_dbl || (count == '0);
      end
    end

    assign sample_clear[k] = clear;
  end

  // Register the multiplier operands
  // The sample's cycle loads the entering products from the ports, the next
  // the leaving products and the one after the four squares. The imaginary
  // part takes -x*y as x*~y + x, so the last multiplier sees ~y and x is
  // added after it. The squares read r(n) straight from the port, because
  // the delay line holds it until its next pop, and pops are at least four
  // cycles apart.
  logic [15:0] left  [4];
  logic [23:0] right [4];
  logic [15:0] addend;
  logic        leave_on;

  assign leave_on = sample_leave_product;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      left[0]  <= smp_r[15:0];
      right[0] <= booth_digits(smp_r_n[15:0]);
      left[1]  <= smp_r[31:16];
      right[1] <= booth_digits(smp_r_n[31:16]);
      left[2]  <= smp_r[31:16];
      right[2] <= booth_digits(smp_r_n[15:0]);
      left[3]  <= smp_r[15:0];
      right[3] <= booth_digits(~smp_r_n[31:16]);
      addend   <= smp_r[15:0];
    end else if (stage_valid[1]) begin
      left[0]  <= sample_r_l[15:0];
      right[0] <= booth_digits(sample_r_ln[15:0] & {16{leave_on}});
      left[1]  <= sample_r_l[31:16];
      right[1] <= booth_digits(sample_r_ln[31:16] & {16{leave_on}});
      left[2]  <= sample_r_l[31:16];
      right[2] <= booth_digits(sample_r_ln[15:0] & {16{leave_on}});
      left[3]  <= sample_r_l[15:0];
      right[3] <= booth_digits(~sample_r_ln[31:16] & {16{leave_on}});
      addend   <= sample_r_l[15:0] & {16{leave_on}};
    end else begin
      left[0]  <= smp_r[15:0];
      right[0] <= booth_digits(smp_r[15:0]);
      left[1]  <= smp_r[31:16];
      right[1] <= booth_digits(smp_r[31:16]);
      left[2]  <= sample_r_l[15:0];
      right[2] <= booth_digits(sample_r_l[15:0]);
      left[3]  <= sample_r_l[31:16];
      right[3] <= booth_digits(sample_r_l[31:16]);
      addend   <= '0;
    end
  end

  // Reduce the partial products to two rows
  // Each pair of products and its addend is summed in carry-save form and
  // registered, and the carry-propagate add follows in the next cycle.
  logic [16:0][43:0] first_rows;
  logic [17:0][43:0] second_rows;
  // verilator lint_off UNUSEDSIGNAL
  logic [43:0]       first_row_sum;
  logic [43:0]       first_row_carry;
  logic [43:0]       second_row_sum;
  logic [43:0]       second_row_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [32:0]       first_sum;
  logic [32:0]       first_carry;
  logic [32:0]       second_sum;
  logic [32:0]       second_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      first_rows[i]      = booth_row(left[0], right[0], i);
      first_rows[8 + i]  = booth_row(left[1], right[1], i);
      second_rows[i]     = booth_row(left[2], right[2], i);
      second_rows[8 + i] = booth_row(left[3], right[3], i);
    end
    first_rows[16]  = last_ones(right[0][23], right[1][23]);
    second_rows[16] = last_ones(right[2][23], right[3][23]);
    second_rows[17] = 44'($signed(addend));
  end

  iqa_corr_tree #(
    .COUNT (17)
  ) u_first_tree (
    .rows  (first_rows),
    .sum   (first_row_sum),
    .carry (first_row_carry)
  );

  iqa_corr_tree #(
    .COUNT (18)
  ) u_second_tree (
    .rows  (second_rows),
    .sum   (second_row_sum),
    .carry (second_row_carry)
  );

  always_ff @(posedge clk) begin
    first_sum    <= first_row_sum[32:0];
    first_carry  <= first_row_carry[32:0];
    second_sum   <= second_row_sum[32:0];
    second_carry <= second_row_carry[32:0];
  end

  // Add the rows and scale by 2^-14
  // After pass 1 these are the entering products, after pass 2 the leaving
  // products and after pass 3 the powers.
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0]        first_total;
  logic [32:0]        second_total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [18:0] scaled_first;
  logic signed [18:0] scaled_second;

  assign first_total  = first_sum + first_carry;
  assign second_total = second_sum + second_carry;

  always_ff @(posedge clk) begin
    scaled_first  <= first_total[32:14];
    scaled_second <= second_total[32:14];
  end

  // Hold the entering products for the leaving pass
  logic [27:0] enter_re;
  logic [27:0] enter_im;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      enter_re <= sample_enter_product ? 28'(scaled_first) : 28'd0;
      enter_im <= sample_enter_product ? 28'(scaled_second) : 28'd0;
    end
  end

  // Update the product sums
  logic [27:0] base_re;
  logic [27:0] base_im;

  assign base_re = sample_clear[0] ? 28'd0 : sum_re;
  assign base_im = sample_clear[1] ? 28'd0 : sum_im;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      sum_re <= base_re + enter_re - 28'(scaled_first);
      sum_im <= base_im + enter_im - 28'(scaled_second);
    end
  end

  // Update the power sum
  // Its controls are taken with the product sums' update, because the next
  // sample may reload the sample's controls in that cycle.
  logic        energy_clear;
  logic        energy_leave_on;
  logic [26:0] energy;
  logic [26:0] energy_base;
  logic [26:0] energy_leave;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      energy_clear    <= sample_clear[0];
      energy_leave_on <= sample_leave_power;
    end
  end

  assign energy_base  = energy_clear ? 27'd0 : energy;
  assign energy_leave = energy_leave_on ? 27'(scaled_second[17:0]) : 27'd0;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      energy <= energy_base + 27'(scaled_first[17:0]) - energy_leave;
    end
  end

  // Mark the sums
  // sum_valid leads the sums by one cycle, which is when the loop decides
  // on the vector, and the CORDIC reads the sums in the cycle after it.
  logic sum_sgl;
  logic sum_dbl;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      sum_valid <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      sum_valid <= stage_valid[3];
      if (stage_valid[3]) begin
        sum_ready <= sample_ready_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      sum_index <= sample_index;
      sum_sgl   <= sample_sgl_held;
      sum_dbl   <= sample_dbl_held;
    end
  end

  // Load the squarer with p_re and p_im, then with e
  logic [17:0] square_first;
  logic [17:0] square_second;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      square_first  <= sum_re[27:10];
      square_second <= sum_im[27:10];
    end else begin
      square_first  <= {1'b0, energy[26:10]};
      square_second <= '0;
    end
  end

  // Square and reduce to two rows
  logic [36:0][43:0] square_rows;
  logic [36:0]       square_sum;
  logic [36:0]       square_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [43:0]       square_row_sum;
  logic [43:0]       square_row_carry;
  logic [36:0]       square_total;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    for (int j = 0; j < 18; j++) begin
      square_rows[j]      = square_row(square_first, j);
      square_rows[18 + j] = square_row(square_second, j);
    end
    square_rows[36] = 44'(1) << 18;
  end

  iqa_corr_tree #(
    .COUNT (37)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_row_sum),
    .carry (square_row_carry)
  );

  always_ff @(posedge clk) begin
    square_sum   <= square_row_sum[36:0];
    square_carry <= square_row_carry[36:0];
  end

  assign square_total = square_sum + square_carry;

  // Take the magnitude and check readiness and power
  logic [35:0] magnitude;
  logic [31:0] magnitude_index;
  logic [33:0] energy_square;
  logic        test_ok;
  logic        test_sgl;
  logic        test_dbl;

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      magnitude       <= square_total[35:0];
      magnitude_index <= sum_index;
      test_sgl        <= sum_sgl;
      test_dbl        <= sum_dbl;
      test_ok         <= sum_ready && (energy[26:10] >= power_min);
    end
    if (stage_valid[8]) begin
      energy_square <= square_total[33:0];
    end
  end

  // Weigh the threshold against the squared power
  // Every row is positive here, so the two rows add up to the product
  // without wrapping.
  logic [7:0][43:0] threshold_rows;
  // verilator lint_off UNUSEDSIGNAL
  logic [43:0]      threshold_row_sum;
  logic [43:0]      threshold_row_carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [41:0]      threshold_sum;
  logic [41:0]      threshold_carry;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      threshold_rows[j] = threshold[j] ? (44'(energy_square) << j) : 44'd0;
    end
  end

  iqa_corr_tree #(
    .COUNT (8)
  ) u_threshold_tree (
    .rows  (threshold_rows),
    .sum   (threshold_row_sum),
    .carry (threshold_row_carry)
  );

  always_ff @(posedge clk) begin
    threshold_sum   <= threshold_row_sum[41:0];
    threshold_carry <= threshold_row_carry[41:0];
  end

  // Compare the magnitude with the product
  // The test 256*mag >= sum + carry is taken as the sign of
  // sum + carry + ~(256*mag), which is negative when it holds, so one 3:2
  // level and a single carry chain replace the add and the compare.
  logic [45:0] compare_left;
  logic [45:0] compare_right;
  logic [45:0] compare_inverse;
  logic [45:0] compare_sum;
  logic [45:0] compare_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] compare_total;
  // verilator lint_on UNUSEDSIGNAL
  logic        test_above;

  always_comb begin
    compare_left    = 46'(threshold_sum);
    compare_right   = 46'(threshold_carry);
    compare_inverse = ~46'({magnitude, 8'd0});
    compare_sum     = compare_left ^ compare_right ^ compare_inverse;
    compare_carry   = ((compare_left & compare_right) | (compare_inverse & (compare_left | compare_right))) << 1;
    compare_total   = compare_sum + compare_carry;
  end

  always_ff @(posedge clk) begin
    test_above <= compare_total[45];
  end

  // Present the magnitude and index from the cycle before test_valid
  // The loop compares them in that cycle and keeps them in the next. The
  // next sample's magnitude is taken four cycles after this one's.
  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      test_mag   <= magnitude;
      test_index <= magnitude_index;
    end
  end

  // Report the errors and the result
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      test_valid   <= 1'b0;
      test_pass    <= 1'b0;
      used_sgl_err <= 1'b0;
      used_dbl_err <= 1'b0;
    end else begin
      test_valid   <= stage_valid[11];
      test_pass    <= stage_valid[11] && test_ok && test_above;
      used_sgl_err <= stage_valid[11] && test_sgl;
      used_dbl_err <= stage_valid[11] && test_dbl;
    end
  end

  // Check the sample spacing and the held sample in simulation
  // The squares read smp_r from the port two cycles after smp_valid.
`ifndef SYNTHESIS
  logic        check_armed;
  int unsigned check_since;
  logic [31:0] check_r;

  always @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b0;
      check_since <= 0;
    end else if (smp_valid) begin
      assert (!check_armed || check_since >= 4)
        else $error("%m: smp_valid %0d cycles after the previous sample at %0t", check_since, $time);
      check_armed <= 1'b1;
      check_since <= 1;
    end else begin
      assert (!check_armed || smp_r === check_r)
        else $error("%m: smp_r changed between samples at %0t", $time);
      check_since <= check_since + 1;
    end
    check_r <= smp_r;
  end
`endif

endmodule
