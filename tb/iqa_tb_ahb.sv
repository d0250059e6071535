// AHB-Lite master and monitor

`timescale 1ns/1ps

module iqa_tb_ahb (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        live,

  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq
);

  int errors = 0;
  int transfers = 0;

  bit data_phase = 0;

  initial begin
    hsel   = 0;
    haddr  = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // Interconnect: HREADY follows the slave in its data phase, or in every
  // cycle with +single_slave, as on a bus that has this slave alone
  bit single_slave = 0;

  initial single_slave = $test$plusargs("single_slave");

  assign hready = (single_slave || data_phase) ? hreadyout : 1'b1;

  function automatic void fail(string text);
    errors++;
    $display("FAIL [%0.3f us] AHB: %s", $realtime / 1000.0, text);
  endfunction

  // Claim and release the bus in order of request
  int ticket_next = 0;
  int ticket_serving = 0;

  task automatic claim();
    int ticket = ticket_next;
    ticket_next++;
    while (ticket != ticket_serving) @(negedge clk);
  endtask

  task automatic release_bus();
    ticket_serving++;
  endtask

  // Run one transfer from the current falling edge, ending at the falling edge before its last rising edge
  task automatic transfer_now(input logic [15:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    hsel   = 1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    while (!hready) @(negedge clk);

    @(negedge clk);
    hsel   = 0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'h0;
    data_phase = 1;
    while (!hreadyout) @(negedge clk);

    rdata = hrdata;
    error = hresp;
    data_phase = 0;
    transfers++;
  endtask

  task automatic transfer(input logic [15:0] addr, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    claim();
    @(negedge clk);
    transfer_now(addr, write, size, wdata, rdata, error);
    release_bus();
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    transfer(addr, 0, 3'd2, 32'h0, data, error);
    if (error) fail($sformatf("read of 0x%04h ended with ERROR", addr));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(addr, 1, 3'd2, data, unused, error);
    if (error) fail($sformatf("write of 0x%04h ended with ERROR", addr));
  endtask

  // Response checks on the values each cycle ends with
  bit in_data_phase = 0;
  bit error_first = 0;
  int idle_waits = 0;

  always @(posedge clk) begin
    if (live && in_reset && hreadyout)
      fail("hreadyout high while the fabric reset is in effect");

    if (live && !in_reset) begin
      if (in_data_phase) begin
        if (error_first && !(hresp && hreadyout))
          fail("ERROR response not completed in its second cycle");
        if (hresp && hreadyout && !error_first)
          fail("one-cycle ERROR response");
      end else if (hresp) begin
        fail("hresp high with no transfer in its data phase");
      end else if (single_slave && !hreadyout) begin
        idle_waits++;
        fail("wait state in an IDLE data phase");
      end
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq))
        fail("X on hreadyout, hresp or irq");
    end

    error_first = live && !in_reset && in_data_phase && hresp && !hreadyout;
    if (!(in_data_phase && !hready))
      in_data_phase = hsel && htrans[1] && hready;
  end

  // Outputs come from flops, so they move only at a rising edge of the fabric clock
  always @(hreadyout or hresp or hrdata or irq) begin
    if (live && clk !== 1'b1)
      fail("an output changed away from a rising edge of clk_fabric");
  end

endmodule
