// Behavioural SRAM and clock gate models

`timescale 1ns/1ps

module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else       rd_out <= mem[addr_in];
    end
  end
endmodule

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else       rd_out <= mem[addr_in];
    end
  end
endmodule

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      else       rd_out <= mem[addr_in];
    end
  end
endmodule

// Latch open while CLK is low, as in the ICG cell
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

  // Report each gate to the four-state reset check, and every edge that
  // finds its enable unknown, where that check defines IQA_GATE_WATCH
`ifdef IQA_GATE_WATCH
  reg named = 0;

  initial reset_x_tb.gate_watch.add_gate();

  always @(posedge CLK)
    if (^{ENA, SE} === 1'bx && reset_x_tb.settled) begin
      reset_x_tb.gate_watch.unknown_edge($sformatf("%m"), !named);
      named = 1;
    end
`endif
endmodule
