// Reset synchronizer

(* keep_hierarchy *)
module iqa_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic rst_next
);

  logic [2:0] sync_reg;

  // Sample the port and shift in
  always_ff @(posedge clk) begin
    sync_reg[0] <= arst_n;
    sync_reg[1] <= sync_reg[0];
    sync_reg[2] <= sync_reg[1];
  end

  assign rst = ~sync_reg[2];

  // Take the look-ahead reset from the second stage, because the first may feed only the second
  assign rst_next = ~sync_reg[1];

endmodule
