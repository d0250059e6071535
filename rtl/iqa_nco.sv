// Derotation oscillator

module iqa_nco #(
  parameter int NUM_CMUL = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   freq_load,
  input  logic [15:0]            freq_word,
  input  logic                   start,
  input  logic                   advance,
  output logic [NUM_CMUL*12-1:0] index
);

  logic [15:0] frequency;
  logic [27:0] frequency_wide;
  logic [27:0] step;
  logic [27:0] phase_sum   [NUM_CMUL];
  logic [27:0] phase_carry [NUM_CMUL];
  logic [16:0] low_total   [NUM_CMUL];
  logic        low_carry   [NUM_CMUL];
  logic [11:0] high_sum    [NUM_CMUL];
  logic [11:0] high_carry  [NUM_CMUL];

  // Load the word straight into its register
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
    end else if (freq_load) begin
      frequency <= freq_word;
    end
  end

  assign frequency_wide = {{12{frequency[15]}}, frequency};

  // Advance by one group of samples
  always_ff @(posedge clk) begin
    step <= 28'(NUM_CMUL) * frequency_wide;
  end

  // Accumulate each lane's phase in carry-save form, offset by half an
  // index step for rounding. The carry-propagate add follows in two
  // cycles, so the index trails the phase by two cycles.
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_CMUL; m++) begin
      if (start) begin
        phase_sum[m]   <= 28'(m) * frequency_wide + 28'h000_8000;
        phase_carry[m] <= '0;
      end else if (advance) begin
        phase_sum[m]   <= phase_sum[m] ^ phase_carry[m] ^ step;
        phase_carry[m] <= ((phase_sum[m] & phase_carry[m]) | (phase_sum[m] & step) | (phase_carry[m] & step)) << 1;
      end
    end
  end

  // Resolve the carry out of the low half
  always_comb begin
    for (int m = 0; m < NUM_CMUL; m++) begin
      low_total[m] = 17'(phase_sum[m][15:0]) + 17'(phase_carry[m][15:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_CMUL; m++) begin
      low_carry[m]  <= low_total[m][16];
      high_sum[m]   <= phase_sum[m][27:16];
      high_carry[m] <= phase_carry[m][27:16];
    end
  end

  // Add the high half for the table index
  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_CMUL; m++) begin
      index[12*m +: 12] <= high_sum[m] + high_carry[m] + 12'(low_carry[m]);
    end
  end

endmodule
