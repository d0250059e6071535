// Four-state power-up reset check

`timescale 1ns/1ps

module reset_x_tb;

  // Clocks
  reg clk_core = 0;
  reg clk_sample = 0;
  reg clk_fabric = 0;

  initial begin
    #0.21;
    forever #(0.4717) clk_core = ~clk_core;
  end

  initial begin
    #1.37;
    forever #(2.0345) clk_sample = ~clk_sample;
  end

  initial begin
    #2.53;
    forever #(2.0) clk_fabric = ~clk_fabric;
  end

  // Ports, with the record port held and AHB idle
  reg         rst_core_n = 0;
  reg         rst_sample_n = 0;
  reg         rst_fabric_n = 0;
  wire        s_smp_tready;
  wire [63:0] m_rec_tdata;
  wire        m_rec_tlast;
  wire        m_rec_tvalid;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;
  wire [19:0] scan_out;

  iqa dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_smp_tdata   (32'h0),
    .s_smp_tuser   (2'b00),
    .s_smp_tvalid  (1'b0),
    .s_smp_tready  (s_smp_tready),
    .m_rec_tdata   (m_rec_tdata),
    .m_rec_tlast   (m_rec_tlast),
    .m_rec_tvalid  (m_rec_tvalid),
    .m_rec_tready  (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'h0),
    .scan_out      (scan_out)
  );

  integer stages = 3;
  integer hold_cycles = 10;
  integer run_us = 20;
  reg     skip_core = 0;
  reg     skip_reset = 0;
  integer errors = 0;
  integer reported = 0;
  string  dump_file = "";
  reg      unknown [4] = '{1, 1, 1, 1};
  string   output_name [4] = '{"m_rec_tvalid/m_rec_tlast", "s_smp_tready", "ahb_hreadyout/ahb_hresp/irq", "scan_out"};

  // Print every change between known and unknown of each group of outputs
  task note_unknown(input integer group, input reg now);
    if (now !== unknown[group]) begin
      $display("[%0.3f us] %0s %0s", $realtime / 1000.0, output_name[group], now ? "becomes unknown" : "becomes known");
      unknown[group] = now;
    end
  endtask

  always @(m_rec_tvalid or m_rec_tlast) note_unknown(0, ^{m_rec_tvalid, m_rec_tlast} === 1'bx);
  always @(s_smp_tready) note_unknown(1, ^s_smp_tready === 1'bx);
  always @(ahb_hreadyout or ahb_hresp or irq) note_unknown(2, ^{ahb_hreadyout, ahb_hresp, irq} === 1'bx);
  always @(scan_out) note_unknown(3, ^scan_out === 1'bx);

  task fail(input string text);
    begin
      errors = errors + 1;
      if (reported < 10) $display("FAIL [%0.3f us] %0s", $realtime / 1000.0, text);
      reported = reported + 1;
    end
  endtask

  // Clock gate enables, judged from the same point as the outputs
  iqa_gate_watch gate_watch ();

  // Every output is judged once the three ports have been low together for
  // 8 cycles of the slowest clock. The two look-ahead outputs are judged from
  // the rising edge at which their own reset takes effect.
  integer sample_edges = 0;
  integer fabric_edges = 0;
  reg     settled = 0;
  reg     sample_settled = 0;
  reg     fabric_settled = 0;

  always @(posedge clk_sample) if (!rst_sample_n && sample_edges < stages) sample_edges = sample_edges + 1;
  always @(posedge clk_fabric) if (!rst_fabric_n && fabric_edges < stages) fabric_edges = fabric_edges + 1;
  always @(negedge clk_sample) if (sample_edges >= stages) sample_settled = 1;
  always @(negedge clk_fabric) if (fabric_edges >= stages) fabric_settled = 1;

  initial begin
    #(8 * 4.069);
    settled = 1;
    $display("[%0.3f us] reset settling time over", $realtime / 1000.0);
  end

  // Check at every change and at every falling edge of the core clock
  always @(m_rec_tvalid or m_rec_tlast or settled) begin
    if (settled && (^{m_rec_tvalid, m_rec_tlast} === 1'bx))
      fail("m_rec_tvalid or m_rec_tlast is X or Z");
    if (settled && m_rec_tvalid !== 1'b0)
      fail("m_rec_tvalid is not 0");
  end

  always @(s_smp_tready or sample_settled)
    if (sample_settled && !skip_reset && s_smp_tready !== 1'b0 && !rst_sample_n) fail("s_smp_tready is not 0 with the sample reset in effect");

  always @(ahb_hreadyout or fabric_settled)
    if (fabric_settled && !skip_reset && ahb_hreadyout !== 1'b0 && !rst_fabric_n) fail("ahb_hreadyout is not 0 with the fabric reset in effect");

  always @(s_smp_tready or ahb_hreadyout or ahb_hresp or irq or settled)
    if (settled && (^{s_smp_tready, ahb_hreadyout, ahb_hresp, irq} === 1'bx))
      fail("s_smp_tready, ahb_hreadyout, ahb_hresp or irq is X or Z");

  always @(scan_out or settled)
    if (settled && (^scan_out === 1'bx)) fail("scan_out is X or Z");

  always @(negedge clk_core) begin
    if (settled && (^{m_rec_tvalid, m_rec_tlast} === 1'bx)) fail("m_rec_tvalid or m_rec_tlast is X or Z at a falling edge");
    if (settled && m_rec_tvalid !== 1'b0) fail("m_rec_tvalid is not 0 at a falling edge");
  end

  initial begin
    if ($value$plusargs("stages=%d", stages)) ;
    if ($value$plusargs("hold=%d", hold_cycles)) ;
    if ($value$plusargs("run_us=%d", run_us)) ;
    if ($test$plusargs("skip_core_reset")) skip_core = 1;
    if ($value$plusargs("dump=%s", dump_file)) ;

    // Power up with every flop unknown and all three resets low together
    if (skip_core) begin
      rst_core_n = 1;
      skip_reset = 1;
      $display("fault: the core reset is never asserted");
    end
    $display("[%0.3f us] resets low, %0d-stage synchronizers, held for %0d fabric cycles", $realtime / 1000.0, stages, hold_cycles);
    $display("[%0.3f us] s_smp_tready and ahb_hreadyout judged from rising edge %0d, all outputs from 8 sample cycles",
             $realtime / 1000.0, stages);
    repeat (hold_cycles) @(negedge clk_fabric);
    if (!(settled && sample_settled && fabric_settled)) fail("the reset did not settle");
    $display("[%0.3f us] during reset: m_rec_tvalid %b, s_smp_tready %b, hreadyout %b, hresp %b, irq %b",
             $realtime / 1000.0, m_rec_tvalid, s_smp_tready, ahb_hreadyout, ahb_hresp, irq);

    // Release in the bench's order and watch the twiddle fill and clear pass
    @(negedge clk_sample) rst_sample_n = 1;
    @(negedge clk_core)   rst_core_n = 1;
    @(negedge clk_fabric) rst_fabric_n = 1;
    $display("[%0.3f us] resets released", $realtime / 1000.0);

    // Dump the design's top-level nets around the release on request
    if (dump_file != "") begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      #100.0 $dumpoff;
    end
    repeat (run_us / 5) begin
      #5000.0;
      $display("[%0.3f us] running, %0d errors so far", $realtime / 1000.0, errors);
    end
    $display("[%0.3f us] after release: m_rec_tvalid %b, s_smp_tready %b, hreadyout %b, hresp %b, irq %b, scan_out %h",
             $realtime / 1000.0, m_rec_tvalid, s_smp_tready, ahb_hreadyout, ahb_hresp, irq, scan_out);

    for (int i = 0; i < 4; i++)
      if (unknown[i]) $display("%0s still unknown at the end", output_name[i]);
    $display("[%0.3f us] clock gates: %0d watched, %0d with an unknown enable after the reset settled (%0d edges)",
             $realtime / 1000.0, gate_watch.gates, gate_watch.bad_gates, gate_watch.bad_edges);
    if (gate_watch.gates == 0) fail("no clock gate reported to the watch");
    if (errors == 0) $display("RESET X PASS: no control output unknown after the reset settled, m_rec_tvalid stayed 0");
    else             $display("RESET X FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Clock gates with an unknown enable at a rising edge once the reset has settled
module iqa_gate_watch;
  integer gates = 0;
  integer bad_gates = 0;
  integer bad_edges = 0;

  function automatic void add_gate();
    gates = gates + 1;
  endfunction

  task automatic unknown_edge(input string gate, input reg first);
    bad_edges = bad_edges + 1;
    if (first) begin
      bad_gates = bad_gates + 1;
      reset_x_tb.fail($sformatf("clock gate %0s: enable unknown at a rising clock edge", gate));
    end
  endtask
endmodule
