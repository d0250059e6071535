// SRAM wrapper, 256x128

(* keep_hierarchy *)
module iqa_sram_256x128 #(
  parameter bit REGISTER_WDATA = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic        rvalid,
  output logic [127:0] rdata
);

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [127:0] wdata_q;
  logic        read_q;
  logic [127:0] mem_rdata;

  // Register every macro input beside the macro
  always_ff @(posedge clk) begin
    req_q  <= req & ~rst;
    we_q   <= we;
    addr_q <= addr;
  end

  // Without REGISTER_WDATA the driver must be a register of this macro
  // alone that loads in the same cycle as the request.
  if (REGISTER_WDATA) begin : g_wdata
    always_ff @(posedge clk) begin
      wdata_q <= wdata;
    end
  end else begin : g_wdata_direct
    assign wdata_q = wdata;
  end

  fakeram_256x128 u_mem (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (mem_rdata)
  );

  // Capture each read straight from the macro
  always_ff @(posedge clk) begin
    read_q <= req_q & ~we_q & ~rst;
    rvalid <= read_q & ~rst;
    if (read_q) begin
      rdata <= mem_rdata;
    end
  end

endmodule
