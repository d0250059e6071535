// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 20
);

  // Clock periods differ so that a chain clocked from the wrong port fails
  localparam int CLOCKS = 3;
  localparam realtime HALF_PERIOD [CLOCKS] = '{5.0, 7.0, 11.0};

  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [1:0] chain_clock [CHAINS];
  logic chain_fall [CHAINS];
  logic [31:0] state [CHAINS];
  int shifted [CHAINS];
  int cycles;
  int trace;
  string path;

  // Hold the resets asserted. Every reset in the block is synchronous and
  // reaches only a flop's D input, which scan_en deselects.
  iqa dut (
    .clk_core(clocks[0]),
    .clk_sample(clocks[1]),
    .clk_fabric(clocks[2]),
    .rst_core_n(1'b0),
    .rst_sample_n(1'b0),
    .rst_fabric_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the clocks
  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    initial forever #(HALF_PERIOD[c]) clocks[c] = ~clocks[c];
  end

  // Sample each chain and load its next bit away from its active edge
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic shift(int clock, logic fall);
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_clock[i] == clock && chain_fall[i] == fall && shifted[i] < cycles) begin
        state[i] = next_state(state[i]);
        $fwrite(trace, "%0d %0d %b %b\n", i, shifted[i], scan_out[i], state[i][0]);
        scan_in[i] = state[i][0];
        shifted[i]++;
      end
    end
  endtask

  for (genvar c = 0; c < CLOCKS; c++) begin : g_shift
    always @(negedge clocks[c]) shift(c, 1'b0);
    always @(posedge clocks[c]) shift(c, 1'b1);
  end

  // Read the chain table, shift, stop when every chain is done
  initial begin
    logic [2:0] table_entry [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_tb: +chains=FILE is missing");
    $readmemb(path, table_entry);
    for (int i = 0; i < CHAINS; i++) begin
      chain_clock[i] = table_entry[i][2:1];
      chain_fall[i] = table_entry[i][0];
      state[i] = 32'h9e37_79b9 ^ (i + 1) * 32'h0101_0101;
      shifted[i] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "scan_tb: +cycles=N is missing");
    if (!$value$plusargs("trace=%s", path)) $fatal(1, "scan_tb: +trace=FILE is missing");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "scan_tb: cannot write %s", path);
    $display("scan_tb: %0d chains, %0d shift cycles", CHAINS, cycles);
    for (int i = 0; i < CHAINS; i++) wait (shifted[i] == cycles);
    $fclose(trace);
    $display("scan_tb: done at %0t", $realtime);
    $finish;
  end

endmodule
