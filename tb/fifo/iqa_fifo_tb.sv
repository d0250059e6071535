// Sample FIFO overflow bench

`timescale 1ns/1ps

module iqa_fifo_tb;

  localparam real SAMPLE_PERIOD = 4.069;
  localparam real FABRIC_PERIOD = 4.000;
  localparam int  RESET_STAGES  = 3;
  localparam int  STALL_BEATS   = 20;
  localparam int  DRAIN_CYCLES  = 24;
  localparam int  MIN_RUN       = 4;

  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_SAMPLES    = 16'h0124;

  // Read pointer at the start of each stall, chosen so that Gray bit 1 is set in most of them
  localparam int STALL_POINTS [8] = '{2, 3, 4, 5, 10, 19, 28, 0};

  // Clocks
  real core_period = 0.9434;
  bit  core_running = 1;
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_fabric = 0;

  // Hold clk_core low while stopped, so that it never gives a short pulse
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.21;
    forever begin
      #(core_period / 2.0);
      clk_core = core_running ? ~clk_core : 1'b0;
    end
  end

  initial begin
    #1.37;
    forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
  end

  initial begin
    #2.53;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Ports
  logic        rst_core_n = 0;
  logic        rst_sample_n = 0;
  logic        rst_fabric_n = 0;
  logic [31:0] s_smp_tdata = '0;
  logic [1:0]  s_smp_tuser = '0;
  logic        s_smp_tvalid = 0;
  wire         s_smp_tready;
  wire  [63:0] m_rec_tdata;
  wire         m_rec_tlast;
  wire         m_rec_tvalid;
  wire         ahb_hsel;
  wire  [15:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire         ahb_hwrite;
  wire  [2:0]  ahb_hsize;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire  [19:0] scan_out;

  bit live = 0;

  iqa dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .m_rec_tdata   (m_rec_tdata),
    .m_rec_tlast   (m_rec_tlast),
    .m_rec_tvalid  (m_rec_tvalid),
    .m_rec_tready  (1'b1),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out)
  );

  // Track the fabric reset as its synchronizer sees it
  logic [RESET_STAGES-1:0] fabric_sync = '1;

  always @(posedge clk_fabric) fabric_sync <= {fabric_sync[RESET_STAGES-2:0], !rst_fabric_n};

  iqa_tb_ahb ahb (
    .clk       (clk_fabric),
    .in_reset  (fabric_sync[RESET_STAGES-1]),
    .live      (live),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata),
    .irq       (irq)
  );

  // Errors and verdict
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("FAIL [%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void note(string text);
    if (finished) return;
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) return;
    total = errors + ahb.errors;
    $display("[%0.3f us] done: %0d AHB transfers, %0d errors", $realtime / 1000.0, ahb.transfers, total);
    finished = 1;
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

  // Count the beats that each stream hands over at the port
  int taken [2] = '{0, 0};

  always @(posedge clk_sample) begin
    if (s_smp_tvalid && s_smp_tready) taken[s_smp_tuser[0]]++;
  end

  // Drive beats of alternating streams, holding each until it is taken
  task automatic send(input int per_stream);
    for (int i = 0; i < 2 * per_stream; i++) begin
      @(negedge clk_sample);
      s_smp_tvalid = 1;
      s_smp_tuser  = {i == 0, 1'(i)};
      s_smp_tdata  = $urandom;
      @(posedge clk_sample);
      while (!s_smp_tready) @(posedge clk_sample);
    end
    @(negedge clk_sample);
    s_smp_tvalid = 0;
    s_smp_tuser  = '0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    ahb.read(addr, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb.write(addr, data);
  endtask

  // Compare the core's sample counters with the model
  int expected [2] = '{0, 0};

  task automatic check_samples(input string when);
    logic [31:0] count;
    for (int s = 0; s < 2; s++) begin
      reg_read(REG_SAMPLES + 16'(s * 'h40), count);
      if (count !== 32'(expected[s]))
        fail($sformatf("%s: stream %0d SAMPLES is %0d, expected %0d", when, s, count, expected[s]));
    end
  endtask

  task automatic expect_overflow(input logic [1:0] want, input string when);
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    if (status[3:2] !== want)
      fail($sformatf("%s: IRQ_STATUS.OVERFLOW1/0 is %b, expected %b (0x%08h)", when, status[3:2], want, status));
  endtask

  // Bring-up
  task automatic bring_up();
    logic [31:0] status;
    realtime start;

    // Hold all three resets together for 20 sample cycles with every clock running
    repeat (20) @(negedge clk_sample);
    repeat (4) @(negedge clk_fabric);
    live = 1;

    if (s_smp_tready !== 1'b0) fail($sformatf("s_smp_tready is %b with all three resets in effect", s_smp_tready));
    rst_sample_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    @(negedge clk_fabric);
    rst_fabric_n = 1;
    wait (!fabric_sync[RESET_STAGES-1]);
    repeat (2) @(negedge clk_fabric);
    note("resets released");

    start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0]) break;
      if ($realtime - start > 40_000.0) begin
        fail("STATUS.CORE_READY still low after 40 us");
        finish_run();
      end
    end
    note("core ready");

    repeat (4) @(negedge clk_sample);
    if (s_smp_tready !== 1'b1) fail("s_smp_tready low after reset");
  endtask

  // Main sequence
  int depth = 16;
  int pointer = 0;

  initial begin
    realtime deadline;

    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("depth=%d", depth));
    $display("run: sample FIFO overflow, clk_core %0.4f ns, expected depth %0d", core_period, depth);

    deadline = 200_000.0;
    fork
      begin
        #(deadline);
        fail($sformatf("watchdog: the run took longer than %0.1f us", deadline / 1000.0));
        finish_run();
      end
    join_none

    bring_up();
    expect_overflow(2'b00, "after reset");

    foreach (STALL_POINTS[k]) begin
      int run;
      int start_taken [2];

      // Run both streams up to the chosen read pointer with the core running
      run = (STALL_POINTS[k] - pointer) & 31;
      if (run < MIN_RUN) run += 32;
      send(run);
      for (int s = 0; s < 2; s++) expected[s] += run;
      pointer = (pointer + run) & 31;

      // Let the core empty both FIFOs before the clock stops
      repeat (DRAIN_CYCLES) @(negedge clk_sample);
      check_samples($sformatf("stall %0d, before", k));
      expect_overflow(2'b00, $sformatf("stall %0d, before", k));

      // Stop the core clock, then offer more than a FIFO holds
      core_running = 0;
      repeat (4) @(negedge clk_sample);
      note($sformatf("stall %0d: core stopped at read pointer %0d", k, pointer));
      start_taken = taken;
      send(STALL_BEATS);
      for (int s = 0; s < 2; s++) begin
        int accepted;
        accepted = taken[s] - start_taken[s];
        if (accepted != STALL_BEATS)
          fail($sformatf("stall %0d: stream %0d took %0d of %0d beats at the port", k, s, accepted, STALL_BEATS));
        expected[s] += (accepted < depth) ? accepted : depth;
      end
      pointer = (pointer + ((STALL_BEATS < depth) ? STALL_BEATS : depth)) & 31;

      // Restart the core with the port idle, so that no beat meets a stale full flag
      repeat (4) @(negedge clk_sample);
      core_running = 1;
      repeat (DRAIN_CYCLES) @(negedge clk_sample);
      check_samples($sformatf("stall %0d, after", k));

      // Clear the overflow flags by writing 1
      expect_overflow(2'b11, $sformatf("stall %0d, after", k));
      reg_write(REG_IRQ_STATUS, 32'h0000_000C);
      expect_overflow(2'b00, $sformatf("stall %0d, after clearing", k));
      note($sformatf("stall %0d: SAMPLES %0d/%0d, overflow set and cleared", k, expected[0], expected[1]));
    end

    finish_run();
  end

  always @(negedge clk_fabric) begin
    if (errors + ahb.errors >= 20) begin
      $display("stopping after %0d errors", errors + ahb.errors);
      finish_run();
    end
  end

endmodule
