// Level synchronizer

(* keep_hierarchy *)
module iqa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Give each bit its own two stages, so that sync_reg[0] names only first stages in the netlist
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [1:0] sync_reg;

    always_ff @(posedge clk) begin
      sync_reg[0] <= d[b];
      sync_reg[1] <= sync_reg[0];
    end

    assign q[b] = sync_reg[1];
  end

endmodule
