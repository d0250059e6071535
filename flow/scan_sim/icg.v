// Clock gate model

// Liberty gives the ICG cells no function, so the generator wraps each used
// ICG master around this core: latch open while CLK is low, GCLK = CLK & latch.
module scan_sim_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
