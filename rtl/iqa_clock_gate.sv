// Clock gate

module iqa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_next,
  input  logic scan_en,
  output logic gclk
);

  // Register the core reset beside the gate
  // The gate's clock pin leads its flops by the depth of its gated tree, too
  // early for the core reset net that reaches every flop. A flop of its own,
  // loaded from the synchronizer's second stage, is high in exactly the
  // cycles of the core reset. Each gate keeps its own copy in synthesis.
  logic rst;

  (* keep *)
  always_ff @(posedge clk) begin
    rst <= rst_next;
  end

  // Open during reset so that gated flops see it
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
