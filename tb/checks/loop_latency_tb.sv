// Loop latency measurement

`timescale 1ns/1ps

module loop_latency_tb;

  localparam real SAMPLE_PERIOD = 4.069;
  localparam real FABRIC_PERIOD = 4.000;
  localparam real CORE_PERIOD   = 0.9434;

  // Clocks
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_fabric = 0;

  initial begin
    #0.21;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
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

  iqa_tb_ahb ahb (
    .clk       (clk_fabric),
    .in_reset  (1'b0),
    .live      (1'b0),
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

  int    limit = 18;
  string case_dir = "tests/cases/freq_step";
  int    errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("FAIL [%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  // Case files
  int           cfg [string];
  logic [35:0]  stim [$];
  longint       ends [$];

  task automatic load_case();
    int    fd;
    string line;
    string key;
    int    value;
    logic [127:0] word;

    fd = $fopen({case_dir, "/case.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/case.txt", case_dir));
      return;
    end
    while ($fgets(line, fd) > 0)
      if ($sscanf(line, "%s %d", key, value) == 2) cfg[key] = value;
    $fclose(fd);

    fd = $fopen({case_dir, "/stim.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/stim.hex", case_dir));
      return;
    end
    while ($fgets(line, fd) > 0)
      if ($sscanf(line, "%h", word) == 1) stim.push_back(word[35:0]);
    $fclose(fd);

    // Stream 0's true ends; the case has no skew, so stream 1's are the same
    fd = $fopen({case_dir, "/sym_s0.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/sym_s0.hex", case_dir));
      return;
    end
    while ($fgets(line, fd) > 0)
      if ($sscanf(line, "%h", word) == 1) ends.push_back(longint'(word[31:0]));
    $fclose(fd);

    if (cfg["skew"] != 0) fail("the case must have both streams' ends at the same index");
    if (stim.size() != cfg["beats"]) fail($sformatf("stim.hex has %0d beats, case.txt says %0d", stim.size(), cfg["beats"]));
    $display("case %s: %0d beats, %0d symbol ends, limit %0d cycles", case_dir, stim.size(), ends.size(), limit);
  endtask

  // Beat order
  // Samples e-m+1 to e of stream 0 go out back to back, so the delay line
  // falls behind its FIFO, and stream 1's sample e follows them. Sweeping m
  // over the symbols moves stream 0's pop of e across stream 1's until both
  // leave their FIFOs in the same cycle.
  logic [35:0] order [$];
  int          burst_of_end [longint];

  function automatic logic [35:0] beat(int s, longint n);
    return stim[2 * n + s];
  endfunction

  function automatic void build_order();
    longint n = 0;
    longint count = stim.size() / 2;
    int     k = 0;

    for (int i = 0; i < stim.size(); i += 2)
      if (stim[i][32] != 0 || stim[i + 1][32] != 1 || stim[i][35] || stim[i + 1][35]) begin
        fail("stim.hex does not alternate stream 0 and stream 1 beats");
        return;
      end

    foreach (ends[i]) begin
      longint e = ends[i];
      int     m = 1 + (k % 9);
      if (e - m < n || e >= count) continue;
      while (n <= e - m) begin
        order.push_back(beat(0, n));
        order.push_back(beat(1, n));
        n++;
      end
      for (longint j = e - m + 1; j < e; j++) order.push_back(beat(1, j));
      for (longint j = e - m + 1; j <= e; j++) order.push_back(beat(0, j));
      order.push_back(beat(1, e));
      burst_of_end[e] = m;
      n = e + 1;
      k++;
    end
    while (n < count) begin
      order.push_back(beat(0, n));
      order.push_back(beat(1, n));
      n++;
    end
  endfunction

  // Drive at falling edges
  int position = 0;
  bit go = 0;

  always @(negedge clk_sample) begin
    if (s_smp_tvalid && s_smp_tready) position++;
    if (go && position < order.size()) begin
      s_smp_tvalid = 1;
      s_smp_tdata  = order[position][31:0];
      s_smp_tuser  = order[position][33:32];
    end else begin
      s_smp_tvalid = 0;
    end
  end

  // Pops and NCO loads, sampled mid-cycle
  longint cycle = 0;
  longint pop_cycle [2][$];
  longint load_cycle [2][$];
  logic [15:0] load_word [2][$];

  always @(negedge clk_core) begin
    cycle++;
    if (dut.u_fifo_0.rd_pop && dut.u_fifo_0.rd_valid) pop_cycle[0].push_back(cycle);
    if (dut.u_fifo_1.rd_pop && dut.u_fifo_1.rd_valid) pop_cycle[1].push_back(cycle);
    if (dut.u_fft.u_nco_0.freq_load) begin
      load_cycle[0].push_back(cycle);
      load_word[0].push_back(dut.u_fft.u_nco_0.freq_word);
    end
    if (dut.u_fft.u_nco_1.freq_load) begin
      load_cycle[1].push_back(cycle);
      load_word[1].push_back(dut.u_fft.u_nco_1.freq_word);
    end
  end

  // Records
  typedef struct {
    longint      end_index;
    logic [15:0] freq;
  } record_t;

  record_t     records [2][$];
  bit          second = 0;
  logic [63:0] first_beat;

  always @(negedge clk_core) begin
    if (m_rec_tvalid === 1'b1) begin
      if (!second) begin
        first_beat = m_rec_tdata;
        second = 1;
      end else begin
        records[first_beat[0]].push_back('{longint'(first_beat[63:32]), m_rec_tdata[15:0]});
        second = 0;
      end
    end
  end

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb.write(addr, data);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    do ahb.read(16'h0008, status); while (!status[0]);
  endtask

  task automatic wait_applied();
    logic [31:0] ctrl;
    do ahb.read(16'h0004, ctrl); while (ctrl[1:0] != 2'b00);
  endtask

  // Latency of one record: from the pop of sample END to the load that took its word
  function automatic int latency(int s, record_t r, output longint popped);
    popped = -1;
    if (r.end_index >= pop_cycle[s].size()) return -1;
    popped = pop_cycle[s][r.end_index];
    foreach (load_cycle[s][i])
      if (load_cycle[s][i] >= popped) begin
        if (load_word[s][i] != r.freq) return -2;
        return int'(load_cycle[s][i] - popped);
      end
    return -1;
  endfunction

  initial begin
    int     worst [2] = '{-1, -1};
    int     together = 0;
    int     together_worst [2] = '{-1, -1};
    int     measured = 0;

    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("case=%s", case_dir));

    fork
      begin
        #(2_000_000.0);
        fail("watchdog: no result within 2 ms");
        $display("LOOP LATENCY FAIL: watchdog");
        $finish;
      end
    join_none

    load_case();
    build_order();
    if (errors != 0) begin
      $display("LOOP LATENCY FAIL: case not usable");
      $finish;
    end

    // Reset all three domains together
    repeat (8) @(negedge clk_fabric);
    rst_sample_n = 1;
    rst_core_n = 1;
    rst_fabric_n = 1;
    wait_ready();
    $display("[%0.3f us] core ready", $realtime / 1000.0);

    // Apply the case configuration
    reg_write(16'h0020, cfg["window"]);
    reg_write(16'h0024, cfg["thr"]);
    reg_write(16'h0028, cfg["power_min"]);
    reg_write(16'h002C, cfg["long_min"]);
    reg_write(16'h0030, cfg["lock_cfg"]);
    reg_write(16'h0034, cfg["occ_thr"]);
    reg_write(16'h0004, 32'h103);
    wait_applied();
    go = 1;
    $display("[%0.3f us] configuration applied, driving %0d beats", $realtime / 1000.0, order.size());

    while (position < order.size()) #(50_000.0) $display("[%0.3f us] %0d beats driven, %0d/%0d records",
                                                        $realtime / 1000.0, position, records[0].size(), records[1].size());
    #(2_000.0);

    // Pair each record of stream 0 with stream 1's record of the same end
    foreach (records[0][i]) begin
      record_t r0;
      record_t r1;
      longint  pop [2];
      int      lat [2];
      bit      found;
      r0 = records[0][i];
      found = 0;
      foreach (records[1][j]) if (records[1][j].end_index == r0.end_index) begin
        r1 = records[1][j];
        found = 1;
      end
      if (!found) continue;
      lat[0] = latency(0, r0, pop[0]);
      lat[1] = latency(1, r1, pop[1]);
      for (int s = 0; s < 2; s++) begin
        if (lat[s] == -2) fail($sformatf("stream %0d END %0d: the NCO took a word other than the record's FREQ", s, r0.end_index));
        else if (lat[s] < 0) fail($sformatf("stream %0d END %0d: no pop or no NCO load found", s, r0.end_index));
        else if (lat[s] > worst[s]) worst[s] = lat[s];
      end
      measured++;
      $display("END %0d burst %0d: popped in cycles %0d and %0d (%0s), NCO loaded after %0d and %0d cycles",
               r0.end_index, burst_of_end.exists(r0.end_index) ? burst_of_end[r0.end_index] : 0, pop[0], pop[1],
               pop[0] == pop[1] ? "same cycle" : $sformatf("%0d apart", pop[1] - pop[0]), lat[0], lat[1]);
      if (pop[0] == pop[1] && lat[0] >= 0 && lat[1] >= 0) begin
        together++;
        for (int s = 0; s < 2; s++) if (lat[s] > together_worst[s]) together_worst[s] = lat[s];
      end
    end

    // Judge
    $display("loop latency, worst over %0d symbols: stream 0 %0d cycles, stream 1 %0d cycles", measured, worst[0], worst[1]);
    if (together == 0) begin
      fail("no symbol had both last samples popped in the same cycle");
    end else begin
      $display("loop latency with both popped in the same cycle (%0d symbols): stream 0 %0d cycles, stream 1 %0d cycles",
               together, together_worst[0], together_worst[1]);
    end
    if (measured < 4) fail($sformatf("only %0d symbols measured", measured));
    for (int s = 0; s < 2; s++)
      if (worst[s] > limit) fail($sformatf("stream %0d: %0d cycles is over the limit of %0d", s, worst[s], limit));

    if (errors == 0) $display("LOOP LATENCY PASS: stream 0 %0d, stream 1 %0d cycles (limit %0d)", together_worst[0], together_worst[1], limit);
    else             $display("LOOP LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
