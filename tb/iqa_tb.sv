// Damodar-IQA top-level testbench

`timescale 1ns/1ps

module iqa_tb;

  localparam real SAMPLE_PERIOD = 4.069;
  localparam real FABRIC_PERIOD = 4.000;
  localparam int  RBS           = 273;
  localparam int  ACC_WORDS     = 2 * RBS;
  localparam int  LONG_SYMBOL   = 4448;
  localparam int  SHORT_SYMBOL  = 4384;
  localparam int  RESET_STAGES  = 3;
  // Engine bound at NUM_CMUL = 2
  localparam int  T_MAX         = 12288;
  localparam int  DUE_0         = 32;
  localparam int  DUE_1         = DUE_0 + T_MAX + 2240;
  localparam int  TRANSFORM_BUDGET = 37800;

  // Transform time at NUM_CMUL = 2: six stages of 1,024 words, three twiddle
  // products a butterfly in stages 0 to 4, and a load pass of 4,096 samples
  // derotated two a cycle. The margins cover the pipeline drain between
  // stages, the correlator's multiplier slots and the RB tail.
  localparam int  STAGE_CYCLES  = 5 * 1024 * 3 / 2 + 1024;
  localparam int  DRAIN_MARGIN  = 200;
  localparam int  LOAD_CYCLES   = 4096 / 2;
  localparam int  LOAD_MARGIN   = 400;
  localparam logic [63:0] ABORT_BEAT = 64'h8000_0000_0000_0000;

  // Fabric registers
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0010;
  localparam logic [15:0] REG_WINDOW        = 16'h0020;
  localparam logic [15:0] REG_PLATEAU_THR   = 16'h0024;
  localparam logic [15:0] REG_POWER_MIN     = 16'h0028;
  localparam logic [15:0] REG_LONG_MIN      = 16'h002C;
  localparam logic [15:0] REG_LOCK_CFG      = 16'h0030;
  localparam logic [15:0] REG_OCC_THR       = 16'h0034;
  localparam logic [15:0] REG_ECC_INJ_CTRL  = 16'h0038;
  localparam logic [15:0] REG_ECC_INJ_INDEX = 16'h003C;
  localparam logic [15:0] REG_REC_DROPPED   = 16'h0180;
  localparam logic [15:0] ACC_BASE          = 16'h1000;

  // Per-stream core registers
  localparam logic [15:0] RECORDS       = 16'h00;
  localparam logic [15:0] TRANSFORMS    = 16'h04;
  localparam logic [15:0] SKIPS         = 16'h08;
  localparam logic [15:0] ECC_CORRECTED = 16'h0C;
  localparam logic [15:0] ECC_DETECTED  = 16'h10;
  localparam logic [15:0] FREQ          = 16'h14;
  localparam logic [15:0] LAST_END      = 16'h18;
  localparam logic [15:0] XFORM_CYCLES  = 16'h1C;
  localparam logic [15:0] BFLY_CYCLES   = 16'h20;
  localparam logic [15:0] SAMPLES       = 16'h24;

  localparam logic [31:0] ID_VALUE = 32'h4951_4101;

  function automatic logic [15:0] stream_reg(int s, logic [15:0] offset);
    return 16'h0100 + 16'(s * 'h40) + offset;
  endfunction

  function automatic logic [15:0] acc_addr(int s, int r);
    return ACC_BASE + 16'(8 * (RBS * s + r));
  endfunction

  // Clocks
  real core_period = 0.9434;
  bit  core_running = 1;
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_fabric = 0;

  // Hold clk_core low while it is stopped, so that it never gives a short pulse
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
  logic        m_rec_tready = 1;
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
    .m_rec_tready  (m_rec_tready),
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

  // Reset levels as each domain's synchronizer sees them
  logic [RESET_STAGES-1:0] core_sync = '1;
  logic [RESET_STAGES-1:0] sample_sync = '1;
  logic [RESET_STAGES-1:0] fabric_sync = '1;

  always @(posedge clk_core)   core_sync   <= {core_sync[RESET_STAGES-2:0], !rst_core_n};
  always @(posedge clk_sample) sample_sync <= {sample_sync[RESET_STAGES-2:0], !rst_sample_n};
  always @(posedge clk_fabric) fabric_sync <= {fabric_sync[RESET_STAGES-2:0], !rst_fabric_n};

  wire core_in_reset   = core_sync[RESET_STAGES-1];
  wire sample_in_reset = sample_sync[RESET_STAGES-1];
  wire fabric_in_reset = fabric_sync[RESET_STAGES-1];

  iqa_tb_ahb ahb (
    .clk       (clk_fabric),
    .in_reset  (fabric_in_reset),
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
  int  errors = 0;
  bit  finished = 0;
  string test_name = "workload";
  string case_name = "workload";
  string case_root = "tests/cases";
  string case_dir = "";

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
    $display("[%0.3f us] done: %0d records, %0d AHB transfers, %0d errors",
             $realtime / 1000.0, records_seen, ahb.transfers, total);
    finished = 1;
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

  always @(negedge clk_fabric) begin
    if (errors + ahb.errors >= 20) begin
      $display("stopping after %0d errors", errors + ahb.errors);
      finish_run();
    end
  end

  int      aborts = 0;
  bit      abort_allowed = 0;
  int      core_resets = 0;
  realtime core_reset_start = 0;
  realtime core_reset_end = 0;
  bit      core_in_reset_last = 1;

  always @(negedge clk_core) begin
    if (live && core_in_reset && !core_in_reset_last) begin
      core_resets++;
      core_reset_start = $realtime;
      abort_allowed = 1;
    end
    if (core_in_reset_last && !core_in_reset) core_reset_end = $realtime;
    core_in_reset_last = core_in_reset;
  end

  // Outputs come from flops, so they move only at a rising edge of their own clock
  always @(s_smp_tready) begin
    if (live && clk_sample !== 1'b1) fail("s_smp_tready changed away from a rising edge of clk_sample");
  end

  always @(m_rec_tvalid or m_rec_tdata or m_rec_tlast) begin
    if (live && clk_core !== 1'b1) fail("the record port changed away from a rising edge of clk_core");
  end

  //--------------------------------------------------------------------------
  // Case files
  //--------------------------------------------------------------------------

  int           cfg [string];
  logic [35:0]  stim [$];
  logic [127:0] rec_lines [2][$];
  logic [127:0] sym_lines [2][$];
  logic [127:0] sym2_lines [2][$];
  logic [35:0]  rb_lines [2][$];
  logic [35:0]  rb2_lines [2][$];
  logic [63:0]  acc_lines [$];
  int           sym_of_end [2][longint];
  int           sym2_of_end [2][longint];
  logic [127:0] hex_buffer [$];

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t")) last--;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic bit is_comment(string text);
    return text[0] == "#" || (text.len() >= 2 && text.substr(0, 1) == "//");
  endfunction

  function automatic bit parse_hex(string text, int digits, output logic [127:0] value);
    value = '0;
    if (text.len() != digits) return 0;
    for (int i = 0; i < digits; i++) begin
      byte c = text[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F"))) return 0;
    end
    return $sscanf(text, "%h", value) == 1;
  endfunction

  // Read a file of fixed-width hex lines into hex_buffer
  function automatic bit file_exists(string name);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_hex(input string name, input int digits, output bit ok);
    string path;
    string line;
    int fd;
    int number = 0;
    logic [127:0] value;

    path = {case_dir, "/", name};
    hex_buffer.delete();
    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      line = trim(line);
      if (line.len() == 0 || is_comment(line)) continue;
      if (!parse_hex(line, digits, value)) begin
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, number, digits, line));
        $fclose(fd);
        return;
      end
      hex_buffer.push_back(value);
    end
    $fclose(fd);
    ok = 1;
  endtask

  string required_keys [] = '{"beats", "symbols_s0", "symbols_s1", "records_s0", "records_s1",
                              "window", "thr", "power_min", "long_min", "lock_cfg", "occ_thr",
                              "acc_en", "inj_mask", "inj_stream", "inj_index", "skew"};

  task automatic read_config(output bit ok);
    string path;
    string line;
    string key;
    int fd;
    int value;
    int number = 0;

    path = {case_dir, "/case.txt"};
    ok = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      number++;
      line = trim(line);
      if (line.len() == 0 || is_comment(line)) continue;
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        fail($sformatf("%s line %0d is not 'key value': '%s'", path, number, line));
        $fclose(fd);
        return;
      end
      cfg[key] = value;
    end
    $fclose(fd);

    ok = 1;
    foreach (required_keys[i]) begin
      if (!cfg.exists(required_keys[i])) begin
        fail($sformatf("%s has no key %s", path, required_keys[i]));
        ok = 0;
      end
    end
  endtask

  bit need_sym2 = 0;
  bit need_acc = 0;

  task automatic load_case();
    bit ok;

    read_config(ok);
    if (!ok) return;

    read_hex("stim.hex", 9, ok);
    if (!ok) return;
    foreach (hex_buffer[i]) stim.push_back(hex_buffer[i][35:0]);
    if (stim.size() != cfg["beats"])
      fail($sformatf("stim.hex has %0d beats, case.txt says %0d", stim.size(), cfg["beats"]));

    for (int s = 0; s < 2; s++) begin
      read_hex($sformatf("rec_s%0d.hex", s), 32, ok);
      if (!ok) return;
      rec_lines[s] = hex_buffer;
      if (rec_lines[s].size() != cfg[$sformatf("records_s%0d", s)])
        fail($sformatf("rec_s%0d.hex has %0d records, case.txt says %0d", s, rec_lines[s].size(),
                       cfg[$sformatf("records_s%0d", s)]));

      read_hex($sformatf("sym_s%0d.hex", s), 32, ok);
      if (!ok) return;
      sym_lines[s] = hex_buffer;
      foreach (sym_lines[s][i]) begin
        longint e = longint'(sym_lines[s][i][31:0]);
        if (sym_of_end[s].exists(e)) fail($sformatf("sym_s%0d.hex lists end %0d twice", s, e));
        sym_of_end[s][e] = i;
      end

      read_hex($sformatf("rb_s%0d.hex", s), 9, ok);
      if (!ok) return;
      foreach (hex_buffer[i]) rb_lines[s].push_back(hex_buffer[i][35:0]);
      if (rb_lines[s].size() != RBS * sym_lines[s].size())
        fail($sformatf("rb_s%0d.hex has %0d lines, expected %0d for %0d symbols", s, rb_lines[s].size(),
                       RBS * sym_lines[s].size(), sym_lines[s].size()));

      if (need_sym2) begin
        read_hex($sformatf("sym2_s%0d.hex", s), 32, ok);
        if (!ok) return;
        sym2_lines[s] = hex_buffer;
        foreach (sym2_lines[s][i]) sym2_of_end[s][longint'(sym2_lines[s][i][31:0])] = i;
        if (file_exists($sformatf("rb2_s%0d.hex", s))) begin
          read_hex($sformatf("rb2_s%0d.hex", s), 9, ok);
          if (!ok) return;
          foreach (hex_buffer[i]) rb2_lines[s].push_back(hex_buffer[i][35:0]);
          if (rb2_lines[s].size() != RBS * sym2_lines[s].size())
            fail($sformatf("rb2_s%0d.hex has %0d lines, expected %0d", s, rb2_lines[s].size(), RBS * sym2_lines[s].size()));
        end
      end
    end

    if (need_acc) begin
      read_hex("acc.hex", 16, ok);
      if (!ok) return;
      foreach (hex_buffer[i]) acc_lines.push_back(hex_buffer[i][63:0]);
      if (acc_lines.size() != ACC_WORDS)
        fail($sformatf("acc.hex has %0d words, expected %0d", acc_lines.size(), ACC_WORDS));
    end

    if (need_sym2 && !cfg.exists("window2")) fail("case.txt has no key window2");

    note($sformatf("case %s: %0d beats, records %0d/%0d, symbols %0d/%0d, window %0d, skew %0d",
                   case_name, stim.size(), rec_lines[0].size(), rec_lines[1].size(),
                   sym_lines[0].size(), sym_lines[1].size(), cfg["window"], cfg["skew"]));
  endtask

  //--------------------------------------------------------------------------
  // Sample port driver
  //--------------------------------------------------------------------------

  int      stim_pos = 0;
  int      stim_stop = 0;
  bit      stim_pause = 0;
  bit      stim_skip_idle = 0;
  bit      offer_pending = 0;
  int      accepted [2] = '{0, 0};
  realtime accept_time [2][$];

  // Flush episodes: from a reset until s_smp_tready is back
  bit      episode = 0;
  bit      episode_core = 0;
  bit      tready_fell = 0;
  realtime episode_start = 0;
  int      core_resets_seen = 0;
  int      flush_ends = 0;
  int      flush_end_count [2] = '{0, 0};
  realtime flush_end_time = 0;
  bit      switch_on_flush = 0;
  bit      index_kept = 0;
  bit      offset_unknown [2] = '{0, 0};
  bit      offered_after_reset = 0;
  bit      sample_in_reset_last = 0;

  // Every agent drives and samples at falling edges, so neither side sees the other mid-edge
  always @(negedge clk_sample) begin
    if (live) begin
      if (s_smp_tready === 1'bx) fail("X on s_smp_tready");

      if (sample_in_reset && s_smp_tready)
        fail("s_smp_tready high while the sample reset is in effect");

      if (sample_in_reset || core_resets != core_resets_seen) begin
        if (!episode) begin
          episode_start = $realtime;
          tready_fell = 0;
        end
        episode = 1;
        episode_core = episode_core || core_resets != core_resets_seen;
        core_resets_seen = core_resets;
      end

      // core_reset_start is set at the falling core edge after the reset takes effect, so wait for it
      if (core_in_reset && core_in_reset_last && s_smp_tready && $realtime - core_reset_start > 6 * SAMPLE_PERIOD)
        fail("s_smp_tready high while the core reset is in effect");

      if (sample_in_reset_last && !sample_in_reset)
        offered_after_reset = s_smp_tvalid || (!stim_pause && stim_pos < stim_stop);
      sample_in_reset_last = sample_in_reset;

      if (!episode && s_smp_tready === 1'b0)
        fail("s_smp_tready low with no reset or flush");

      if (episode) begin
        if (!s_smp_tready) begin
          tready_fell = 1;
        end else if (tready_fell && !sample_in_reset && !core_in_reset) begin
          episode = 0;
          episode_core = 0;
          flush_ends++;
          flush_end_time = $realtime;
          flush_end_count = accepted;
          if (switch_on_flush) begin_new_epoch(accepted);
        end else if (!tready_fell && $realtime - episode_start > 8 * SAMPLE_PERIOD + 20 * core_period) begin
          fail("s_smp_tready did not fall after a reset");
          tready_fell = 1;
        end
      end
    end

    // Offer the next line unless the last offer is still waiting
    if (!offer_pending) begin
      while (stim_skip_idle && stim_pos < stim_stop && stim[stim_pos][35]) stim_pos++;
      if (stim_pause || stim_pos >= stim_stop) begin
        s_smp_tvalid = 0;
      end else if (stim[stim_pos][35]) begin
        s_smp_tvalid = 0;
        stim_pos++;
      end else begin
        s_smp_tvalid = 1;
        s_smp_tdata  = stim[stim_pos][31:0];
        s_smp_tuser  = stim[stim_pos][33:32];
        offer_pending = 1;
      end
    end

    // Count the beat that the next rising edge takes
    if (offer_pending && s_smp_tready === 1'b1) begin
      accepted[s_smp_tuser[0]]++;
      accept_time[s_smp_tuser[0]].push_back($realtime + SAMPLE_PERIOD / 2.0);
      stim_pos++;
      offer_pending = 0;
    end
  end

  function automatic bit drive_done();
    return stim_pos >= stim_stop && !offer_pending;
  endfunction

  task automatic wait_drive_done();
    while (!drive_done()) #(50.0);
    @(negedge clk_sample);
  endtask

  //--------------------------------------------------------------------------
  // Record port
  //--------------------------------------------------------------------------

  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    int          epoch;
    int          sym;
    realtime     time_taken;
  } record_t;

  record_t history [2][$];
  int      rec_next [2] = '{0, 0};
  int      epoch [2] = '{0, 0};
  longint  offset [2] = '{0, 0};
  bit      use_sym2 = 0;
  bit      records_loose = 0;
  bit      drop_allowed = 0;
  int      dropped [2] = '{0, 0};
  bit      window_switch [2] = '{0, 0};
  int      life_start [2] = '{0, 0};
  int      records_seen = 0;
  int      xform_seen [2][2] = '{'{0, 0}, '{0, 0}};
  int      locked_seen [2][2] = '{'{0, 0}, '{0, 0}};

  bit          rec_hold = 0;
  bit          rec_arm_hold = 0;
  bit          rec_in_record = 0;
  logic [63:0] rec_beat0 = '0;
  bit          rec_waiting = 0;
  logic [63:0] rec_waiting_data = '0;
  logic        rec_waiting_last = 0;
  int          last_stream = -1;
  realtime     last_close = 0;

  always @(negedge clk_core) begin
    bit ready;

    if (live) begin
      if ($isunknown(m_rec_tvalid)) fail("X on m_rec_tvalid");
      if (m_rec_tvalid && ($isunknown(m_rec_tdata) || $isunknown(m_rec_tlast))) fail("X on the record beat");
      if (rec_waiting) begin
        if (!m_rec_tvalid)
          fail("m_rec_tvalid fell before its beat was taken");
        else if (m_rec_tdata !== rec_waiting_data || m_rec_tlast !== rec_waiting_last)
          fail($sformatf("record beat changed while waiting: %h/%0d became %h/%0d",
                         rec_waiting_data, rec_waiting_last, m_rec_tdata, m_rec_tlast));
      end
    end

    if (rec_arm_hold && m_rec_tvalid && !m_rec_tlast && m_rec_tdata[6] && !rec_in_record) begin
      rec_hold = 1;
      rec_arm_hold = 0;
    end

    ready = !rec_hold;
    m_rec_tready = ready;

    rec_waiting = live && m_rec_tvalid && !ready;
    rec_waiting_data = m_rec_tdata;
    rec_waiting_last = m_rec_tlast;

    if (live && m_rec_tvalid === 1'b1 && ready) take_beat(m_rec_tdata, m_rec_tlast);
  end

  function automatic void take_beat(logic [63:0] data, logic last);
    if (!rec_in_record) begin
      if (last) begin
        if (data == ABORT_BEAT) fail("ABORT beat with no beat 0 before it");
        else fail($sformatf("record beat %h has TLAST but no beat 0 before it", data));
        return;
      end
      rec_beat0 = data;
      rec_in_record = 1;
      return;
    end

    rec_in_record = 0;
    if (!last) begin
      fail($sformatf("second beat %h of a record has no TLAST", data));
      return;
    end

    if (data[63]) begin
      if (data != ABORT_BEAT) fail($sformatf("ABORT beat %h has other bits set", data));
      if (!abort_allowed) fail("ABORT beat with no core reset before it");
      aborts++;
      note($sformatf("closing ABORT beat after beat 0 of stream %0d, END %0d", rec_beat0[0], rec_beat0[63:32]));
      check_aborted_beat0(rec_beat0);
    end else begin
      check_record(rec_beat0, data);
    end
    abort_allowed = 0;
  endfunction

  function automatic string describe(logic [63:0] b0, logic [63:0] b1);
    return $sformatf("s%0d #%0d END %0d lock %0d hit %0d long %0d xform %0d skip %0d ecc %0d count %0d err %0d freq %0d freq_rep %0d",
                     b0[0], b0[31:16], b0[63:32], b0[6], b0[8], b0[7], b0[9], b0[10], b0[11],
                     b1[39:32], $signed(b1[55:40]), $signed(b1[15:0]), $signed(b1[31:16]));
  endfunction

  function automatic void check_aborted_beat0(logic [63:0] b0);
    int s = b0[0];
    if (epoch[s] == 0 && rec_next[s] < rec_lines[s].size()) begin
      if (b0 != rec_lines[s][rec_next[s]][63:0])
        fail($sformatf("beat 0 before the ABORT beat is %h, expected %h", b0, rec_lines[s][rec_next[s]][63:0]));
    end
  endfunction

  // Start matching records by END after a flush, a reset or an apply
  // A core reset restarts the sample indices at 0; a sample reset keeps them,
  // and the samples lost in the flush are found from the first record after it
  function automatic void begin_new_epoch(int counts [2]);
    for (int s = 0; s < 2; s++) begin
      epoch[s] = 1;
      offset[s] = index_kept ? 0 : counts[s];
      offset_unknown[s] = index_kept;
    end
    if (index_kept)
      note("new epoch: indices kept, offsets from the first record after the flush");
    else
      note($sformatf("new epoch: stream offsets %0d and %0d", counts[0], counts[1]));
  endfunction

  function automatic int last_in_epoch(int s);
    if (history[s].size() == 0) return -1;
    if (history[s][$].epoch != epoch[s]) return -1;
    if (history[s].size() - 1 < life_start[s]) return -1;
    return history[s].size() - 1;
  endfunction

  function automatic void check_record(logic [63:0] b0, logic [63:0] b1);
    int      s = b0[0];
    record_t entry;
    longint  key;

    entry.beat0 = b0;
    entry.beat1 = b1;
    entry.sym = -1;
    entry.time_taken = $realtime;

    if (b0[15:12] != 0 || b0[5:1] != 0 || b1[62:56] != 0)
      fail($sformatf("unnamed record bits set: %h %h", b0, b1));
    if (b0[10] && b0[9])
      fail($sformatf("record has both SKIPPED and XFORM: %s", describe(b0, b1)));

    // Runs that disturb the core on purpose keep only the structural checks
    if (records_loose) begin
      entry.epoch = epoch[s];
      history[s].push_back(entry);
      records_seen++;
      if (b0[9]) xform_seen[s][epoch[s]]++;
      if (b0[6]) locked_seen[s][epoch[s]]++;
      return;
    end

    check_order(s, b0);

    // Leave the old configuration once its records stop
    if (epoch[s] == 0 && window_switch[s]) begin
      if (rec_next[s] >= rec_lines[s].size() || {b1, b0} != rec_lines[s][rec_next[s]]) begin
        window_switch[s] = 0;
        epoch[s] = 1;
        offset[s] = 0;
        note($sformatf("stream %0d: first record after the window change", s));
      end
    end

    if (epoch[s] == 0) begin
      if (rec_next[s] >= rec_lines[s].size()) begin
        fail($sformatf("stream %0d: record beyond the %0d of rec_s%0d.hex: %s", s, rec_lines[s].size(), s,
                       describe(b0, b1)));
      end else if (drop_allowed) begin
        int j = rec_next[s];
        while (j < rec_lines[s].size() && rec_lines[s][j] != {b1, b0}) j++;
        if (j == rec_lines[s].size()) begin
          fail($sformatf("stream %0d: record is none of the later lines of rec_s%0d.hex: %s", s, s, describe(b0, b1)));
        end else begin
          dropped[s] += j - rec_next[s];
          rec_next[s] = j + 1;
        end
      end else begin
        logic [127:0] want = rec_lines[s][rec_next[s]];
        if (want != {b1, b0})
          fail($sformatf("stream %0d record %0d mismatch\n    got      %s\n    expected %s", s, rec_next[s],
                         describe(b0, b1), describe(want[63:0], want[127:64])));
        rec_next[s]++;
      end
      key = longint'(b0[63:32]);
      if (sym_of_end[s].exists(key)) entry.sym = sym_of_end[s][key];
      else if (b0[9]) fail($sformatf("stream %0d: no line of sym_s%0d.hex for the transformed END %0d", s, s, key));
    end else begin
      check_matched(s, b0, b1, entry.sym);
    end

    entry.epoch = epoch[s];
    history[s].push_back(entry);
    records_seen++;
    if (b0[9]) xform_seen[s][epoch[s]]++;
    if (b0[6]) locked_seen[s][epoch[s]]++;

    if (records_seen % 8 == 0)
      note($sformatf("records: %0d on stream 0, %0d on stream 1 (%0d and %0d transformed)",
                     history[0].size(), history[1].size(), xform_seen[0][0] + xform_seen[0][1],
                     xform_seen[1][0] + xform_seen[1][1]));
  endfunction

  int matched [2] = '{0, 0};
  int converging = 0;

  // Check a record against the symbol table by END + offset
  function automatic void check_matched(int s, logic [63:0] b0, logic [63:0] b1, output int sym);
    longint       key = longint'(32'(b0[63:32] + offset[s]));
    logic [127:0] want;
    int           previous = last_in_epoch(s);
    bit           new_period;
    int           number;
    int           f_rep;
    int           f_k;
    int           fshift = (cfg["lock_cfg"] >> 12) & 15;

    sym = -1;

    // Find the samples lost in a flush: at most the FIFO and the sample in flight
    if (offset_unknown[s]) begin
      for (int lost = 0; lost <= 64; lost++) begin
        longint probe = longint'(32'(b0[63:32] + lost));
        if (use_sym2 ? sym2_of_end[s].exists(probe) : sym_of_end[s].exists(probe)) begin
          offset[s] = lost;
          offset_unknown[s] = 0;
          key = probe;
          note($sformatf("stream %0d: %0d samples lost in the flush", s, lost));
          break;
        end
      end
    end

    if (use_sym2 ? !sym2_of_end[s].exists(key) : !sym_of_end[s].exists(key)) begin
      if (matched[s] == 0 && !b0[9]) begin
        note($sformatf("stream %0d: END %0d + offset %0d = %0d is no predicted end yet, the loop is still converging",
                       s, b0[63:32], offset[s], key));
        converging++;
      end else begin
        fail($sformatf("stream %0d: END %0d + offset %0d = %0d is no predicted end of sym%s_s%0d.hex: %s",
                       s, b0[63:32], offset[s], key, use_sym2 ? "2" : "", s, describe(b0, b1)));
      end
      return;
    end
    matched[s]++;
    sym  = use_sym2 ? sym2_of_end[s][key] : sym_of_end[s][key];
    want = use_sym2 ? sym2_lines[s][sym] : sym_lines[s][sym];

    if (b1[15:0] != want[47:32] || b1[39:32] != want[55:48] || b0[7] != want[56] || b0[8] != want[57] ||
        b1[55:40] != want[79:64])
      fail($sformatf("stream %0d symbol at %0d mismatch\n    got      %s\n    expected freq %0d count %0d long %0d hit %0d err %0d",
                     s, key, describe(b0, b1), $signed(want[47:32]), want[55:48], want[56], want[57],
                     $signed(want[79:64])));

    if (cfg["inj_mask"] == 0 && b0[11]) fail($sformatf("ECC flag with no injection: %s", describe(b0, b1)));

    // Record number runs on, from 0 after a core reset
    number = previous >= 0 ? (history[s][previous].beat0[31:16] + 1) & 16'hFFFF
           : history[s].size() > life_start[s] ? (history[s][$].beat0[31:16] + 1) & 16'hFFFF : 0;
    if (b0[31:16] != number)
      fail($sformatf("stream %0d: record number %0d, expected %0d", s, b0[31:16], number));

    // A tracking period starts after acquisition, and a transform needs the lock of the symbol before
    new_period = previous < 0 ||
                 longint'(b0[63:32]) - longint'(history[s][previous].beat0[63:32]) > LONG_SYMBOL + 256;
    if ((b0[9] || b0[10]) != (new_period ? 1'b0 : history[s][previous].beat0[6]))
      fail($sformatf("stream %0d: XFORM/SKIPPED %0d/%0d does not follow the lock of the symbol before: %s",
                     s, b0[9], b0[10], describe(b0, b1)));

    f_k = $signed(b1[15:0]);
    if (new_period) begin
      f_rep = f_k;
    end else begin
      f_rep = $signed(history[s][previous].beat1[31:16]);
      f_rep = f_rep + ((f_k - f_rep) >>> fshift);
    end
    if (b1[31:16] != 16'(f_rep))
      fail($sformatf("stream %0d: FREQ_REP %0d, expected %0d from FREQ %0d: %s", s, $signed(b1[31:16]),
                     $signed(16'(f_rep)), f_k, describe(b0, b1)));
  endfunction

  // Records leave in the order in which their search windows close
  function automatic void check_order(int s, logic [63:0] b0);
    longint  close = longint'(b0[63:32]) + 127 + (epoch[s] == 1 ? offset[s] : 0);
    realtime when;
    if (close < 0 || close >= accept_time[s].size()) return;
    when = accept_time[s][close];
    if (last_stream >= 0 && last_stream != s && when < last_close - 40.0)
      fail($sformatf("stream %0d record (window closed at %0.1f ns) left after stream %0d (closed at %0.1f ns)",
                     s, when, last_stream, last_close));
    last_stream = s;
    last_close = when;
  endfunction

  //--------------------------------------------------------------------------
  // Register access
  //--------------------------------------------------------------------------

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    ahb.read(addr, data);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb.write(addr, data);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== want) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, want));
  endtask

  task automatic expect_error(input logic [15:0] addr, input bit write, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    ahb.transfer(addr, write, size, 32'h0, data, error);
    if (!error) fail($sformatf("%s ended with OKAY, expected ERROR", what));
  endtask

  // Low half first: the bridge holds the high half for the read that follows
  task automatic acc_read(input int s, input int r, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    bit error_low;
    bit error_high;
    ahb.claim();
    @(negedge clk_fabric);
    ahb.transfer_now(acc_addr(s, r), 0, 3'd2, 32'h0, low, error_low);
    ahb.transfer_now(acc_addr(s, r) + 16'd4, 0, 3'd2, 32'h0, high, error_high);
    ahb.release_bus();
    if (error_low || error_high) fail($sformatf("accumulator read of stream %0d RB %0d ended with ERROR", s, r));
    word = {high, low};
  endtask

  task automatic wait_core_ready(input realtime limit);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0]) break;
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS.CORE_READY still low after %0.1f us", limit / 1000.0));
        break;
      end
    end
  endtask

  task automatic check_reset_values(input string when);
    expect_reg(REG_ID, ID_VALUE, {"ID ", when});
    expect_reg(REG_CTRL, 32'h0000_0100, {"CTRL ", when});
    expect_reg(REG_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE ", when});
    expect_reg(REG_WINDOW, 32'd288, {"WINDOW ", when});
    expect_reg(REG_PLATEAU_THR, 32'd128, {"PLATEAU_THR ", when});
    expect_reg(REG_POWER_MIN, 32'd16, {"POWER_MIN ", when});
    expect_reg(REG_LONG_MIN, 32'd190, {"LONG_MIN ", when});
    expect_reg(REG_LOCK_CFG, 32'h0000_2132, {"LOCK_CFG ", when});
    expect_reg(REG_OCC_THR, 32'h0000_1000, {"OCC_THR ", when});
    expect_reg(REG_ECC_INJ_CTRL, 32'h0, {"ECC_INJ_CTRL ", when});
    expect_reg(REG_ECC_INJ_INDEX, 32'h0, {"ECC_INJ_INDEX ", when});
  endtask

  // Write the case's configuration and wait until the core has taken it
  task automatic apply_config(input bit clear);
    logic [31:0] ctrl;
    realtime start = $realtime;
    reg_write(REG_CTRL, (cfg["acc_en"] != 0 ? 32'h100 : 32'h0) | 32'h1 | (clear ? 32'h2 : 32'h0));
    forever begin
      reg_read(REG_CTRL, ctrl);
      if (ctrl[1:0] == 2'b00) break;
      if ($realtime - start > 50_000.0) begin
        fail($sformatf("CTRL still reads 0x%08h 50 us after APPLY", ctrl));
        break;
      end
    end
    if (ctrl[8] != (cfg["acc_en"] != 0)) fail($sformatf("CTRL.ACC_EN reads %0d", ctrl[8]));
  endtask

  task automatic configure();
    logic [31:0] status;
    reg_write(REG_WINDOW, cfg["window"]);
    reg_write(REG_PLATEAU_THR, cfg["thr"]);
    reg_write(REG_POWER_MIN, cfg["power_min"]);
    reg_write(REG_LONG_MIN, cfg["long_min"]);
    reg_write(REG_LOCK_CFG, cfg["lock_cfg"]);
    reg_write(REG_OCC_THR, cfg["occ_thr"]);
    reg_write(REG_ECC_INJ_CTRL, (cfg["inj_stream"] << 8) | cfg["inj_mask"]);
    reg_write(REG_ECC_INJ_INDEX, cfg["inj_index"]);
    apply_config(1);

    reg_read(REG_IRQ_STATUS, status);
    if (!status[9]) fail($sformatf("IRQ_STATUS.CLEAR_DONE not set after the clear pass (0x%08h)", status));
    note("configuration applied and accumulators cleared");
  endtask

  //--------------------------------------------------------------------------
  // Bring-up
  //--------------------------------------------------------------------------

  task automatic reset_all();
    rec_hold = 1;
    rst_core_n = 0;
    rst_sample_n = 0;
    rst_fabric_n = 0;
    repeat (9) @(negedge clk_sample);

    // Judge outputs once every reset has acted
    wait (core_in_reset && sample_in_reset && fabric_in_reset);
    repeat (4) @(negedge clk_fabric);
    live = 1;

    // Overlapping resets clear the record stage at once, even with the port held
    @(negedge clk_core);
    if (m_rec_tvalid !== 1'b0) fail($sformatf("m_rec_tvalid is %b with all three resets in effect and m_rec_tready low", m_rec_tvalid));
    if (s_smp_tready !== 1'b0) fail($sformatf("s_smp_tready is %b with all three resets in effect", s_smp_tready));
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0 || irq !== 1'b0)
      fail($sformatf("hreadyout/hresp/irq are %b/%b/%b with all three resets in effect", ahb_hreadyout, ahb_hresp, irq));
    rec_hold = 0;
    note("outputs idle with all three resets in effect");

    @(negedge clk_sample);
    rst_sample_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    @(negedge clk_fabric);
    rst_fabric_n = 1;
    wait (!core_in_reset && !sample_in_reset && !fabric_in_reset);
    repeat (2) @(negedge clk_fabric);
    note("resets released");
  endtask

  task automatic bring_up();
    reset_all();
    check_reset_values("after reset");
    wait_core_ready(40_000.0);
    note("core ready");
    configure();
  endtask

  //--------------------------------------------------------------------------
  // Drive lengths
  //--------------------------------------------------------------------------

  // First stim line count after which both streams have given count samples
  function automatic int lines_for_count(longint count);
    int seen [2];
    if (count <= 0) return 0;
    foreach (stim[i]) begin
      if (!stim[i][35]) seen[stim[i][32]]++;
      if (seen[0] >= count && seen[1] >= count) return i + 1;
    end
    return stim.size();
  endfunction

  // Move the stop clear of every search window, so each started transform has its record
  function automatic int safe_stop(longint count);
    for (int attempt = 0; attempt < 40; attempt++) begin
      bit clash = 0;
      for (int s = 0; s < 2; s++) begin
        foreach (rec_lines[s][i]) if (near_end(longint'(rec_lines[s][i][63:32]), count)) clash = 1;
        foreach (sym_lines[s][i]) if (near_end(longint'(sym_lines[s][i][31:0]), count)) clash = 1;
        foreach (sym2_lines[s][i]) if (near_end(longint'(sym2_lines[s][i][31:0]), count)) clash = 1;
      end
      if (!clash) break;
      count += 200;
    end
    return lines_for_count(count);
  endfunction

  function automatic bit near_end(longint e, longint count);
    return e >= count - 140 && e < count + 8;
  endfunction

  task automatic stop_after(input longint count, input string why);
    stim_stop = safe_stop(count);
    if (stim_stop >= stim.size()) note($sformatf("%s: the stimulus ends first, driving all %0d beats", why, stim.size()));
    else note($sformatf("%s: driving %0d of %0d beats", why, stim_stop, stim.size()));
  endtask

  function automatic int lock_count();
    int count = cfg["lock_cfg"] & 15;
    return count == 0 ? 1 : count;
  endfunction

  // Wait for a transformed record on both streams in the current epoch
  task automatic wait_locked(input int in_epoch, input string what);
    while (!(xform_seen[0][in_epoch] > 0 && xform_seen[1][in_epoch] > 0) && !drive_done()) #(100.0);
    if (!(xform_seen[0][in_epoch] > 0 && xform_seen[1][in_epoch] > 0)) begin
      fail($sformatf("no transformed record on both streams %s before the stimulus ended", what));
      finish_run();
    end
    note($sformatf("both streams locked and transforming %s", what));
  endtask

  // Restart where the correlator turns valid clear of every plateau, so acquisition sees whole runs
  function automatic bit restart_clear(longint at, int window);
    longint valid = at + 4096 + window - 1;
    for (int s = 0; s < 2; s++) begin
      foreach (sym_lines[s][i]) if (valid > longint'(sym_lines[s][i][31:0]) - 250 && valid < longint'(sym_lines[s][i][31:0]) + 250) return 0;
      foreach (sym2_lines[s][i]) if (valid > longint'(sym2_lines[s][i][31:0]) - 250 && valid < longint'(sym2_lines[s][i][31:0]) + 250) return 0;
    end
    return 1;
  endfunction

  task automatic wait_restart_point(input longint earliest, input int window);
    longint at = earliest > accepted[0] ? earliest : accepted[0] + 8;
    while (!restart_clear(at, window)) at += 50;
    while (accepted[0] < at) #(20.0);
  endtask

  //--------------------------------------------------------------------------
  // End-of-run checks
  //--------------------------------------------------------------------------

  logic [63:0] acc_expect [ACC_WORDS] = '{default: '0};

  function automatic void acc_clear_expect();
    foreach (acc_expect[i]) acc_expect[i] = '0;
  endfunction

  function automatic logic [63:0] acc_add(logic [63:0] word, logic [35:0] rb);
    logic [48:0] power = {1'b0, word[47:0]} + 49'(rb[34:0]);
    logic [16:0] count = {1'b0, word[63:48]} + 17'(rb[35]);
    if (power[48]) power = {1'b0, {48{1'b1}}};
    if (count[16]) count = {1'b0, 16'hFFFF};
    return {count[15:0], power[47:0]};
  endfunction

  function automatic void acc_add_symbol(int s, int sym, bit second_window = 0);
    if (cfg["acc_en"] == 0) return;
    for (int r = 0; r < RBS; r++)
      acc_expect[RBS * s + r] = acc_add(acc_expect[RBS * s + r],
                                        second_window ? rb2_lines[s][RBS * sym + r] : rb_lines[s][RBS * sym + r]);
  endfunction

  // Expected words from the transformed records since the last core reset
  function automatic void acc_from_history();
    acc_clear_expect();
    for (int s = 0; s < 2; s++)
      for (int i = life_start[s]; i < history[s].size(); i++)
        if (history[s][i].beat0[9] && history[s][i].sym >= 0)
          acc_add_symbol(s, history[s][i].sym, history[s][i].epoch == 1 && use_sym2);
  endfunction

  bit acc_sample_only = 0;

  // Every sixth RB and the quarter edges stand in for all when time is short
  function automatic bit acc_in_sample(int r);
    return r % 6 == 0 || r inside {1, 2, 50, 51, 52, 135, 136, 137, 220, 221, 222, 271, 272};
  endfunction

  task automatic compare_acc(input string source);
    logic [63:0] word;
    int wrong = 0;
    int words = 0;
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < RBS; r++) begin
        if (acc_sample_only && !acc_in_sample(r)) continue;
        words++;
        acc_read(s, r, word);
        if (word !== acc_expect[RBS * s + r]) begin
          wrong++;
          if (wrong <= 6)
            fail($sformatf("accumulator stream %0d RB %0d: power %0d count %0d, expected power %0d count %0d (%s)",
                           s, r, word[47:0], word[63:48], acc_expect[RBS * s + r][47:0],
                           acc_expect[RBS * s + r][63:48], source));
        end
      end
    if (wrong > 6) fail($sformatf("%0d accumulator words differ from %s", wrong, source));
    else if (wrong == 0) note($sformatf("%0d accumulator words match %s", words, source));
  endtask

  function automatic int transforms_expected(int s);
    int count = 0;
    string key = $sformatf("transforms_s%0d", s);
    if (stim_stop >= stim.size() && epoch[s] == 0 && cfg.exists(key)) return cfg[key];
    if (drop_allowed) begin
      foreach (rec_lines[s][i]) if (rec_lines[s][i][9] && longint'(rec_lines[s][i][63:32]) + 127 < accepted[s]) count++;
      return count;
    end
    for (int i = life_start[s]; i < history[s].size(); i++) count += history[s][i].beat0[9];
    return count;
  endfunction

  // Latest due time of a transform among the symbols driven
  function automatic realtime last_due_time();
    realtime latest = $realtime;
    for (int s = 0; s < 2; s++) begin
      foreach (sym_lines[s][i]) latest = later_due(s, longint'(sym_lines[s][i][31:0]), latest);
      foreach (sym2_lines[s][i]) latest = later_due(s, longint'(sym2_lines[s][i][31:0]), latest);
    end
    return latest;
  endfunction

  function automatic realtime later_due(int s, longint e, realtime latest);
    realtime due;
    if (e < 0 || e >= accept_time[s].size()) return latest;
    due = accept_time[s][e] + ((s == 0 ? DUE_0 : DUE_1) + 300) * core_period;
    return due > latest ? due : latest;
  endfunction

  // Wait until the last transform due has started, then until the engine is idle
  task automatic drain();
    logic [31:0] status;
    realtime     start;
    int          idle = 0;
    wait_drive_done();
    note($sformatf("stimulus done: %0d and %0d samples accepted", accepted[0], accepted[1]));

    // BUSY stays low until a transform starts, and stream 1's falls due T_slot after stream 0's
    start = last_due_time();
    if ($realtime < start) #(start - $realtime);
    while (idle < 2) begin
      reg_read(REG_STATUS, status);
      idle = status[5] ? 0 : idle + 1;
      if ($realtime - start > 30_000.0) begin
        fail("STATUS.BUSY still set long after the last transform was due");
        break;
      end
      if (idle < 2) #(500.0);
    end
  endtask

  // Both counters hold the last finished transform of an ACC_EN = 1 configuration
  function automatic void check_cycles(int s, int xform, int bfly, string when);
    if (bfly != 0 && (bfly < STAGE_CYCLES || bfly > STAGE_CYCLES + DRAIN_MARGIN))
      fail($sformatf("BFLY_CYCLES of stream %0d is %0d %s, expected %0d to %0d", s, bfly, when,
                     STAGE_CYCLES, STAGE_CYCLES + DRAIN_MARGIN));
    if (xform != 0 && bfly != 0 &&
        (xform - bfly < LOAD_CYCLES || xform - bfly > LOAD_CYCLES + LOAD_MARGIN || xform > T_MAX))
      fail($sformatf("XFORM_CYCLES of stream %0d is %0d with BFLY_CYCLES %0d %s, expected the load pass of %0d to %0d cycles more, at most %0d",
                     s, xform, bfly, when, LOAD_CYCLES, LOAD_CYCLES + LOAD_MARGIN, T_MAX));
  endfunction

  bit cycle_reader_stop = 0;
  bit cycle_reader_busy = 0;

  // Poll the cycle counters while transforms run: they must never show a transform in progress
  task automatic cycle_reader();
    logic [31:0] xform;
    logic [31:0] bfly;
    int          reads = 0;
    int          changes = 0;
    logic [31:0] last [2] = '{0, 0};

    cycle_reader_busy = 1;
    note("polling XFORM_CYCLES and BFLY_CYCLES while the transforms run");
    while (!cycle_reader_stop) begin
      for (int s = 0; s < 2; s++) begin
        reg_read(stream_reg(s, BFLY_CYCLES), bfly);
        reg_read(stream_reg(s, XFORM_CYCLES), xform);
        reads++;
        if (xform != last[s]) changes++;
        last[s] = xform;
        check_cycles(s, xform, bfly, "during the run");
      end
      #(1500.0);
    end
    note($sformatf("cycle counter reader: %0d reads, %0d changes", reads, changes));
    if (changes < 2) fail("the cycle counter reader saw no transform finish");
    cycle_reader_busy = 0;
  endtask

  int transform_cycles [2] = '{0, 0};
  int butterfly_cycles [2] = '{0, 0};
  int slack_transforms = 0;
  bit irq_lock_checkable = 1;

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] enable;
    logic [31:0] dropped_count;
    int          detected [2];
    int          skip_count [2];

    for (int s = 0; s < 2; s++) begin
      int records = 0;
      int xforms = 0;
      int skips = 0;
      int last = -1;
      for (int i = life_start[s]; i < history[s].size(); i++) begin
        records++;
        xforms += history[s][i].beat0[9];
        skips += history[s][i].beat0[10];
        last = i;
      end

      if (!drop_allowed) expect_reg(stream_reg(s, RECORDS), records, $sformatf("RECORDS of stream %0d", s));

      reg_read(stream_reg(s, TRANSFORMS), value);
      if (drop_allowed) xforms = transforms_expected(s);
      if (value < xforms || value > xforms + slack_transforms)
        fail($sformatf("TRANSFORMS of stream %0d is %0d, %0d transformed records", s, value, xforms));

      reg_read(stream_reg(s, SKIPS), value);
      skip_count[s] = value;
      if (!drop_allowed && (value < skips || value > skips + slack_transforms))
        fail($sformatf("SKIPS of stream %0d is %0d, %0d skipped records", s, value, skips));

      expect_reg(stream_reg(s, SAMPLES), 32'(accepted[s] - (epoch[s] == 1 ? offset[s] : 0)),
                 $sformatf("SAMPLES of stream %0d", s));

      if (drop_allowed && records_made_by(s) > 0) begin
        logic [127:0] line = rec_lines[s][records_made_by(s) - 1];
        expect_reg(stream_reg(s, LAST_END), line[63:32], $sformatf("LAST_END of stream %0d", s));
        expect_reg(stream_reg(s, FREQ), 32'($signed(line[95:80])), $sformatf("FREQ of stream %0d", s));
      end else if (last >= 0) begin
        expect_reg(stream_reg(s, LAST_END), history[s][last].beat0[63:32], $sformatf("LAST_END of stream %0d", s));
        expect_reg(stream_reg(s, FREQ), 32'($signed(history[s][last].beat1[31:16])), $sformatf("FREQ of stream %0d", s));
      end

      reg_read(stream_reg(s, XFORM_CYCLES), value);
      transform_cycles[s] = value;
      reg_read(stream_reg(s, BFLY_CYCLES), value);
      butterfly_cycles[s] = value;
      if (xforms > 0) begin
        if (transform_cycles[s] == 0 || transform_cycles[s] > T_MAX)
          fail($sformatf("XFORM_CYCLES of stream %0d is %0d, expected 1 to %0d", s, transform_cycles[s], T_MAX));
        if (butterfly_cycles[s] == 0 || butterfly_cycles[s] > transform_cycles[s])
          fail($sformatf("BFLY_CYCLES of stream %0d is %0d with XFORM_CYCLES %0d", s, butterfly_cycles[s], transform_cycles[s]));
        check_cycles(s, transform_cycles[s], butterfly_cycles[s], "at the end");
      end

      reg_read(stream_reg(s, ECC_DETECTED), value);
      detected[s] = value;
    end

    reg_read(REG_REC_DROPPED, dropped_count);
    if (dropped_count != dropped[0] + dropped[1])
      fail($sformatf("REC_DROPPED is %0d, %0d records went missing", dropped_count, dropped[0] + dropped[1]));

    reg_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS.CORE_READY low at the end");
    if (status[5]) fail("STATUS.BUSY set at the end");
    for (int s = 0; s < 2; s++) begin
      if (history[s].size() > life_start[s]) begin
        bit lock = history[s][$].beat0[6];
        if (status[1 + s] != lock) fail($sformatf("STATUS.LOCK%0d is %0d, the last record says %0d", s, status[1 + s], lock));
        if (lock && !status[3 + s]) fail($sformatf("STATUS.TRACK%0d low while locked", s));
      end
    end

    reg_read(REG_IRQ_STATUS, pending);
    reg_read(REG_IRQ_ENABLE, enable);
    if (pending[3:2] != 0) fail($sformatf("IRQ_STATUS shows a sample FIFO overflow (0x%08h)", pending));
    for (int s = 0; s < 2; s++) begin
      if (pending[4 + s] != (detected[s] != 0))
        fail($sformatf("IRQ_STATUS.ECC%0d is %0d with ECC_DETECTED %0d", s, pending[4 + s], detected[s]));
      if (irq_lock_checkable && locked_seen[s][0] + locked_seen[s][1] > 0 && !pending[s])
        fail($sformatf("IRQ_STATUS.LOCK%0d not set although stream %0d locked", s, s));
    end
    for (int s = 0; s < 2; s++)
      if (pending[6 + s] != (skip_count[s] != 0))
        fail($sformatf("IRQ_STATUS.SKIP%0d is %0d with SKIPS %0d", s, pending[6 + s], skip_count[s]));
    if (pending[8] != (dropped_count != 0))
      fail($sformatf("IRQ_STATUS.REC_DROP is %0d with REC_DROPPED %0d", pending[8], dropped_count));
    @(negedge clk_fabric);
    if (irq !== |(pending & enable))
      fail($sformatf("irq is %0d with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", irq, pending, enable));

    note($sformatf("counters checked: XFORM_CYCLES %0d/%0d, BFLY_CYCLES %0d/%0d", transform_cycles[0],
                   transform_cycles[1], butterfly_cycles[0], butterfly_cycles[1]));
  endtask

  // Injected check-bit errors show in the counters of their stream only
  task automatic check_ecc_counters();
    logic [31:0] corrected [2];
    logic [31:0] detected [2];
    int bits = $countones(cfg["inj_mask"] & 'h7F);
    int s_inj = cfg["inj_stream"] & 1;
    for (int s = 0; s < 2; s++) begin
      reg_read(stream_reg(s, ECC_CORRECTED), corrected[s]);
      reg_read(stream_reg(s, ECC_DETECTED), detected[s]);
    end
    note($sformatf("ECC_CORRECTED %0d/%0d, ECC_DETECTED %0d/%0d", corrected[0], corrected[1], detected[0], detected[1]));
    for (int s = 0; s < 2; s++) begin
      bit hit = bits != 0 && s == s_inj && cfg["inj_index"] < accepted[s];
      if (hit && bits == 1 && corrected[s] == 0) fail($sformatf("ECC_CORRECTED of stream %0d is 0 after a single-bit injection", s));
      if (hit && bits == 2 && detected[s] == 0) fail($sformatf("ECC_DETECTED of stream %0d is 0 after a double-bit injection", s));
      if (!(hit && bits == 1) && corrected[s] != 0) fail($sformatf("ECC_CORRECTED of stream %0d is %0d without a single-bit injection", s, corrected[s]));
      if (!(hit && bits == 2) && detected[s] != 0) fail($sformatf("ECC_DETECTED of stream %0d is %0d without a double-bit injection", s, detected[s]));
    end
  endtask

  function automatic void check_all_records(int s);
    int made = 0;
    foreach (rec_lines[s][i]) if (longint'(rec_lines[s][i][63:32]) + 127 < accepted[s]) made++;
    if (!drop_allowed && epoch[s] == 0 && rec_next[s] != made)
      fail($sformatf("stream %0d gave %0d records, %0d lines of rec_s%0d.hex have closed", s, rec_next[s], made, s));
  endfunction

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Stop points taken from the model's records, by the XFORM flag or another
  function automatic longint xform_target(int count, int flag = 9);
    longint target = -1;
    for (int s = 0; s < 2; s++) begin
      int seen = 0;
      foreach (rec_lines[s][i]) begin
        if (rec_lines[s][i][flag]) seen++;
        if (seen == count) begin
          if (longint'(rec_lines[s][i][63:32]) > target) target = longint'(rec_lines[s][i][63:32]);
          break;
        end
      end
    end
    return target;
  endfunction

  // The first record that carries the ECC flag
  function automatic longint ecc_target();
    int s = cfg["inj_stream"] & 1;
    foreach (rec_lines[s][i]) if (rec_lines[s][i][11]) return longint'(rec_lines[s][i][63:32]);
    return -1;
  endfunction

  // Symbol end by which the loops have relocked after a restart at count
  function automatic longint relock_target(longint count, int window, int extra);
    longint target = -1;
    longint valid = count + 4096 + window - 1;
    for (int s = 0; s < 2; s++) begin
      int first = -1;
      foreach (sym_lines[s][i])
        if (first < 0 && longint'(sym_lines[s][i][31:0]) > valid && !sym_lines[s][i][56]) first = i;
      if (first < 0 || first + 1 + extra >= sym_lines[s].size()) return -1;
      if (longint'(sym_lines[s][first + 1 + extra][31:0]) > target) target = longint'(sym_lines[s][first + 1 + extra][31:0]);
    end
    return target;
  endfunction

  // End counters that case.txt gives for an undisturbed run over the whole stimulus
  task automatic check_case_counters();
    string names [7] = '{"transforms", "skips", "ecc_corrected", "ecc_detected", "freq", "last_end", "samples"};
    logic [15:0] offsets [7] = '{TRANSFORMS, SKIPS, ECC_CORRECTED, ECC_DETECTED, FREQ, LAST_END, SAMPLES};
    int checked = 0;
    for (int s = 0; s < 2; s++)
      foreach (names[i]) begin
        string key = $sformatf("%s_s%0d", names[i], s);
        if (cfg.exists(key)) begin
          expect_reg(stream_reg(s, offsets[i]), 32'(cfg[key]), $sformatf("%s of stream %0d", names[i], s));
          checked++;
        end
      end
    note($sformatf("%0d end counters checked against case.txt", checked));
  endtask

  // Undisturbed run: every record and accumulator word against the model
  task automatic run_full();
    logic [31:0] pending;
    longint      target = -1;
    bit          whole;

    case (test_name)
      "ecc":              target = ecc_target();
      "skew", "rb_edges": target = xform_target(3);
      "skew_over":        target = xform_target(3, 10);
      default:            target = -1;
    endcase
    if (target < 0) begin
      stim_stop = stim.size();
      note($sformatf("driving all %0d beats", stim_stop));
    end else begin
      stop_after(target + 300, "model records needed");
    end
    whole = stim_stop >= stim.size();
    slack_transforms = whole;
    acc_sample_only = test_name == "skew";

    // Guard the case itself: it must make the engine skip
    if (test_name == "skew_over" && cfg["skips_s0"] + cfg["skips_s1"] == 0)
      fail("the case has no skipped symbol, so the overlap check goes untested");

    if (test_name == "workload") begin
      fork
        cycle_reader();
      join_none
    end

    // Read the quarter-edge RBs while the transforms update them
    if (test_name == "rb_edges") begin
      for (int s = 0; s < 2; s++) begin
        reader_words.push_back('{s, 51});
        reader_words.push_back('{s, 136});
        reader_words.push_back('{s, 221});
      end
      fork
        acc_reader();
      join_none
    end

    drain();
    if (test_name == "rb_edges") begin
      acc_reader_stop = 1;
      while (acc_reader_busy) #(100.0);
    end
    if (test_name == "workload") begin
      cycle_reader_stop = 1;
      while (cycle_reader_busy) #(100.0);
    end

    for (int s = 0; s < 2; s++) check_all_records(s);
    check_counters();
    check_ecc_counters();
    if (whole) check_case_counters();

    if (test_name == "skew_over") begin
      int skipped [2] = '{0, 0};
      for (int s = 0; s < 2; s++) foreach (history[s][i]) skipped[s] += history[s][i].beat0[10];
      if (skipped[0] + skipped[1] < 3) fail($sformatf("only %0d skipped records", skipped[0] + skipped[1]));
      note($sformatf("skipped records: %0d on stream 0, %0d on stream 1", skipped[0], skipped[1]));
    end

    if (test_name == "freq_step") check_slot(1);

    if (test_name == "skew") begin
      for (int s = 0; s < 2; s++)
        foreach (history[s][i])
          if (history[s][i].beat0[10]) fail($sformatf("skipped record: %s", describe(history[s][i].beat0, history[s][i].beat1)));
    end

    if (test_name == "ecc") begin
      reg_read(REG_IRQ_STATUS, pending);
      if (!pending[4 + (cfg["inj_stream"] & 1)])
        fail($sformatf("IRQ_STATUS.ECC%0d not set after the double-bit error (0x%08h)", cfg["inj_stream"] & 1, pending));
    end

    if (whole) begin
      foreach (acc_lines[i]) acc_expect[i] = acc_lines[i];
      compare_acc("acc.hex");
    end else begin
      acc_from_history();
      compare_acc("the model's RB lines of the transformed records");
    end

    if (test_name == "rb_edges") begin
      int edges [3] = '{51, 136, 221};
      for (int s = 0; s < 2; s++)
        foreach (edges[i])
          note($sformatf("stream %0d RB %0d: power %0d, occupied %0d times", s, edges[i],
                         acc_expect[RBS * s + edges[i]][47:0], acc_expect[RBS * s + edges[i]][63:48]));
    end

    if (test_name == "detect") check_detection();
    if (test_name == "rb_full") check_rb_full();

    if (test_name == "workload") begin
      int total = transform_cycles[0] + transform_cycles[1];
      $display("FIGURE transform_cycles %0d", total);
      $display("FIGURE butterfly_cycles %0d", butterfly_cycles[0] + butterfly_cycles[1]);
      if (total >= TRANSFORM_BUDGET)
        fail($sformatf("both streams' transforms take %0d cycles, the budget is below %0d", total, TRANSFORM_BUDGET));
    end
  endtask

  // A stream with whole NR slots holds lock through each long prefix and steps
  // 4,448 samples after it, 4,384 plus the timing correction after a short one
  function automatic void check_slot(int s);
    int first = -1;
    int longs = 0;
    int expected_longs = 0;
    foreach (history[s][i]) if (first < 0 && history[s][i].beat0[6]) first = i;
    if (first < 0) begin
      fail($sformatf("stream %0d never locked in the slot run", s));
      return;
    end
    for (int i = first; i < history[s].size(); i++) begin
      logic [63:0] b0 = history[s][i].beat0;
      if (!b0[6] || !b0[8]) fail($sformatf("stream %0d lost lock or missed in the slot: %s", s, describe(b0, history[s][i].beat1)));
      if (b0[7]) longs++;
      if (i + 1 < history[s].size()) begin
        longint step = longint'(history[s][i + 1].beat0[63:32]) - longint'(b0[63:32]);
        longint want = b0[7] ? LONG_SYMBOL : SHORT_SYMBOL + ($signed(history[s][i].beat1[55:40]) >>> ((cfg["lock_cfg"] >> 8) & 15));
        if (step != want)
          fail($sformatf("stream %0d: next END %0d samples after %s, expected %0d", s, step, describe(b0, history[s][i].beat1), want));
      end
    end
    foreach (sym_lines[s][i])
      if (sym_lines[s][i][56] && longint'(sym_lines[s][i][31:0]) >= longint'(history[s][first].beat0[63:32]) &&
          longint'(sym_lines[s][i][31:0]) <= longint'(history[s][$].beat0[63:32]))
        expected_longs++;
    if (longs != expected_longs || longs < 2)
      fail($sformatf("stream %0d: %0d long records while locked, the symbol table has %0d (at least 2 needed)", s, longs, expected_longs));
    note($sformatf("stream %0d slot pattern: %0d locked records, %0d long, lock held", s, history[s].size() - first, longs));
  endfunction

  // Accumulator word pairs read while the transforms update them
  typedef struct { int s; int r; } word_t;
  word_t reader_words [$];
  bit    acc_reader_stop = 0;
  bit    acc_reader_busy = 0;

  task automatic acc_reader();
    int          step [$];
    int          moves = 0;
    int          pairs = 0;
    logic [63:0] word;

    acc_reader_busy = 1;
    foreach (reader_words[w]) step.push_back(0);
    note($sformatf("reading %0d accumulator words while the transforms run", reader_words.size()));

    while (!acc_reader_stop) begin
      foreach (reader_words[w]) begin
        int          s = reader_words[w].s;
        int          r = reader_words[w].r;
        int          found = -1;
        int          k = 0;
        logic [63:0] state = '0;

        acc_read(s, r, word);
        pairs++;

        // Walk the running values of this word, symbol by symbol
        foreach (rec_lines[s][i]) begin
          if (k >= step[w] && state == word) begin
            found = k;
            break;
          end
          if (rec_lines[s][i][9] && sym_of_end[s].exists(longint'(rec_lines[s][i][63:32]))) begin
            state = acc_add(state, cfg["acc_en"] != 0 ? rb_lines[s][RBS * sym_of_end[s][longint'(rec_lines[s][i][63:32])] + r] : 36'h0);
            k++;
          end
        end
        if (found < 0 && k >= step[w] && state == word) found = k;

        if (found < 0) begin
          fail($sformatf("stream %0d RB %0d read as power %0d count %0d: no whole number of symbols from %0d on gives it",
                         s, r, word[47:0], word[63:48], step[w]));
        end else if (found != step[w]) begin
          moves++;
          step[w] = found;
        end
      end
    end

    note($sformatf("accumulator reader: %0d pairs, %0d updates seen", pairs, moves));
    if (moves < reader_words.size()) fail($sformatf("the accumulator reader saw only %0d updates", moves));
    acc_reader_busy = 0;
  endtask

  // Workload, part way, with word pairs read throughout
  task automatic run_acc_read();
    stop_after(xform_target(3) + 300, "three transforms per stream");
    for (int s = 0; s < 2; s++) begin
      reader_words.push_back('{s, 136});
      reader_words.push_back('{s, 51});
    end
    fork
      acc_reader();
    join_none

    drain();
    acc_reader_stop = 1;
    while (acc_reader_busy) #(100.0);

    for (int s = 0; s < 2; s++) check_all_records(s);
    check_counters();
    acc_from_history();
    compare_acc("the model's RB lines of the transformed records");
  endtask

  // Accesses cut by a reset run in their own process
  bit          cut_done = 0;
  bit          cut_error = 0;
  logic [31:0] cut_data = '0;
  bit          next_done = 0;
  bit          next_error = 0;
  logic [31:0] next_data = '0;

  // Core reset with a locked beat 0 held and a core read waiting on the bridge
  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] word;
    bit          ready_seen_low = 0;
    int          probe = 136;
    longint      held_end;
    longint      target;

    stim_stop = stim.size();
    rec_arm_hold = 1;
    while (!rec_hold && !drive_done()) #(100.0);
    if (!rec_hold) begin
      fail("no locked record before the stimulus ended");
      finish_run();
    end
    held_end = m_rec_tdata[63:32];
    note($sformatf("record port held with the locked beat 0 of stream %0d, END %0d", m_rec_tdata[0], held_end));
    wait_restart_point(held_end + 250, cfg["window"]);

    fork
      begin
        ahb.transfer(acc_addr(0, probe), 0, 3'd2, 32'h0, cut_data, cut_error);
        cut_done = 1;
      end
    join_none
    wait (ahb.data_phase);
    repeat (2) @(negedge clk_fabric);

    @(negedge clk_core);
    switch_on_flush = 1;
    stim_pause = 1;
    rst_core_n = 0;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1;
    note("core reset applied for 3 core cycles");

    wait (cut_done);
    if (!cut_error) fail("the accumulator read waiting on the bridge ended with OKAY across a core reset");

    // Let the held beat go, then expect the closing beat
    #(40 * core_period);
    if (!m_rec_tvalid || m_rec_tlast) fail("beat 0 no longer on offer after the core reset");
    rec_hold = 0;
    #(20 * core_period);
    if (aborts != 1) fail($sformatf("%0d closing ABORT beats after the core reset, expected 1", aborts));
    for (int s = 0; s < 2; s++) life_start[s] = history[s].size();

    // Poll until ready, then access the core in the very next cycle
    ahb.claim();
    @(negedge clk_fabric);
    forever begin
      bit error;
      ahb.transfer_now(REG_STATUS, 0, 3'd2, 32'h0, status, error);
      if (!status[0]) ready_seen_low = 1;
      if (status[0] && ready_seen_low) break;
      if ($realtime - core_reset_start > 60_000.0) begin
        fail("STATUS.CORE_READY did not return within 60 us of the core reset");
        break;
      end
    end
    begin
      bit error;
      ahb.transfer_now(stream_reg(0, RECORDS), 0, 3'd2, 32'h0, data, error);
      if (error) fail("core read right after CORE_READY rose ended with ERROR");
      else if (data != 0) fail($sformatf("RECORDS of stream 0 is %0d right after the core reset", data));
    end
    ahb.release_bus();
    note($sformatf("core ready again %0.2f us after the reset", ($realtime - core_reset_start) / 1000.0));

    if (flush_ends < 2) fail("s_smp_tready did not recover after the core reset");
    else note($sformatf("s_smp_tready back %0.1f ns after the core reset", flush_end_time - core_reset_start));

    acc_read(0, probe, word);
    if (word != 0) fail($sformatf("accumulator of stream 0 RB %0d is %h after the core reset", probe, word));

    // The core reloads the register file before CORE_READY, so no apply follows.
    // The case's configuration is off its reset values in every field the records show.
    check_case_config("after the core reset");
    note("no apply after the core reset, stimulus resumed");
    stim_pause = 0;

    target = relock_target(flush_end_count[0], cfg["window"], lock_count());
    stop_after(target < 0 ? stim.size() * 2 : target + 300, "one transform after relock");
    drain();
    after_disturbance_checks();
    for (int s = 0; s < 2; s++) check_lock_count(s);
  endtask

  // Lock follows LOCK_COUNT hits from the start of tracking after the reset
  function automatic void check_lock_count(int s);
    int hits = 0;
    for (int i = life_start[s]; i < history[s].size(); i++) begin
      logic [63:0] b0 = history[s][i].beat0;
      if (history[s][i].epoch != 1 || !b0[8]) break;
      hits++;
      if (b0[6] != (hits >= lock_count())) begin
        fail($sformatf("stream %0d: LOCK %0d after %0d hits with LOCK_COUNT %0d: %s", s, b0[6], hits,
                       lock_count(), describe(b0, history[s][i].beat1)));
        break;
      end
    end
    if (hits == 0) fail($sformatf("stream %0d: no hit after the core reset", s));
  endfunction

  task automatic check_case_config(input string when);
    logic [31:0] ctrl;
    expect_reg(REG_WINDOW, cfg["window"], {"WINDOW ", when});
    expect_reg(REG_PLATEAU_THR, cfg["thr"], {"PLATEAU_THR ", when});
    expect_reg(REG_POWER_MIN, cfg["power_min"], {"POWER_MIN ", when});
    expect_reg(REG_LONG_MIN, cfg["long_min"], {"LONG_MIN ", when});
    expect_reg(REG_LOCK_CFG, cfg["lock_cfg"], {"LOCK_CFG ", when});
    expect_reg(REG_OCC_THR, cfg["occ_thr"], {"OCC_THR ", when});
    reg_read(REG_CTRL, ctrl);
    if (ctrl[1:0] != 2'b00) fail($sformatf("CTRL reads 0x%08h %s, expected APPLY and ACC_CLEAR low", ctrl, when));
  endtask

  function automatic void require_new_epoch(bit need_transform);
    for (int s = 0; s < 2; s++) begin
      if (epoch[s] != 1) fail($sformatf("stream %0d never left its first epoch", s));
      else if (matched[s] == 0) fail($sformatf("stream %0d has no record matching a predicted end after the disturbance", s));
      else if (need_transform && xform_seen[s][1] == 0) fail($sformatf("stream %0d has no transformed record after the disturbance", s));
    end
    if (converging != 0) note($sformatf("%0d records came before the loops converged", converging));
  endfunction

  task automatic after_disturbance_checks(bit need_transform = 1);
    require_new_epoch(need_transform);
    check_counters();
    acc_from_history();
    compare_acc("the model's RB lines of the transformed records");
  endtask

  // Sample reset while stream 0's transform runs and stream 1's is still due
  task automatic run_reset_sample();
    logic [31:0] status;
    longint      target;

    stim_stop = stim.size();
    wait_locked(0, "before the reset");
    wait_restart_point(longint'(history[0][$].beat0[63:32]) + 250, cfg["window"]);
    reg_read(REG_STATUS, status);
    if (!status[5]) fail("STATUS.BUSY low where a transform should run");

    stim_skip_idle = 1;
    switch_on_flush = 1;
    index_kept = 1;
    @(negedge clk_sample);
    rst_sample_n = 0;
    @(negedge clk_sample);
    rst_sample_n = 1;
    note("sample reset applied for one sample cycle");

    while (flush_ends < 2) #(20.0);
    stim_skip_idle = 0;
    if (!offered_after_reset) fail("no beat offered in the first sample cycle after the reset");
    note($sformatf("s_smp_tready back %0.1f ns after the reset", flush_end_time - episode_start));

    target = relock_target(flush_end_count[0], cfg["window"], 0);
    stop_after(target < 0 ? stim.size() * 2 : target + 300, "first record after relock");
    drain();
    after_disturbance_checks(0);
  endtask

  // Fabric reset during a core read's data phase, then the register file at its reset values
  task automatic fabric_reset_test();
    logic [31:0] data;
    logic [31:0] status;

    ahb.claim();
    @(negedge clk_fabric);
    fork
      begin
        ahb.transfer_now(stream_reg(0, SAMPLES), 0, 3'd2, 32'h0, cut_data, cut_error);
        cut_done = 1;
      end
    join_none
    wait (ahb.data_phase);
    repeat (2) @(negedge clk_fabric);
    rst_fabric_n = 0;
    repeat (4) @(negedge clk_fabric);
    rst_fabric_n = 1;
    note("fabric reset applied for 4 fabric cycles during a core read");

    // Start the next access in the first cycle after the reset
    do @(negedge clk_fabric); while (fabric_in_reset);
    fork
      begin
        ahb.transfer_now(REG_ID, 0, 3'd2, 32'h0, next_data, next_error);
        next_done = 1;
      end
    join_none
    wait (cut_done && next_done);
    ahb.release_bus();

    if (!cut_error) fail("the read cut by the fabric reset ended with OKAY");
    if (next_error) fail("the first access after the fabric reset ended with ERROR");
    else if (next_data != ID_VALUE) fail($sformatf("the first access after the fabric reset read ID as 0x%08h", next_data));

    reg_read(REG_IRQ_STATUS, data);
    if (data != 0) fail($sformatf("IRQ_STATUS is 0x%08h after the fabric reset", data));
    check_reset_values("after the fabric reset");
    reg_read(REG_STATUS, status);
    if (status[2:0] != 3'b111) fail($sformatf("STATUS is 0x%08h after the fabric reset, the core should stay ready and locked", status));
    irq_lock_checkable = 0;
    note("fabric reset checked");
  endtask

  task automatic run_reset_fabric();
    stim_stop = stim.size();
    wait_locked(0, "before the reset");
    fabric_reset_test();
    stop_after(accepted[0] + 200, "records after the fabric reset");
    drain();
    for (int s = 0; s < 2; s++) check_all_records(s);
    check_counters();
    acc_from_history();
    compare_acc("the model's RB lines of the transformed records");
  endtask

  // New window while both streams track
  task automatic run_window_change();
    longint target;

    stim_stop = stim.size();
    while (!(locked_seen[0][0] > 0 && locked_seen[1][0] > 0) && !drive_done()) #(100.0);
    wait_restart_point(longint'(history[0][$].beat0[63:32]) + 250, cfg["window2"]);

    reg_write(REG_WINDOW, cfg["window2"]);
    use_sym2 = 1;
    window_switch[0] = 1;
    window_switch[1] = 1;
    apply_config(0);
    expect_reg(REG_WINDOW, cfg["window2"], "WINDOW after the change");
    note($sformatf("window changed to %0d at sample %0d", cfg["window2"], accepted[0]));

    target = relock_target(accepted[0], cfg["window2"], rb2_lines[0].size() != 0 ? lock_count() : 0);
    stop_after(target < 0 ? stim.size() * 2 : target + 300, "relock with the new window");
    acc_sample_only = 1;
    drain();

    require_new_epoch(rb2_lines[0].size() != 0);
    check_counters();
    if (rb2_lines[0].size() == 0) begin
      note("accumulators not compared: the case gives no RB lines for the second window");
    end else begin
      acc_from_history();
      compare_acc("the model's RB lines of the transformed records");
    end
  endtask

  // Sample FIFO overflow
  localparam int FIFO_DEPTH   = 16;
  localparam int STALL_BEATS  = 20;
  localparam int DRAIN_CYCLES = 24;
  localparam int MIN_RUN      = 4;

  // Read pointer at the start of each stall, chosen so that Gray bit 1 is set in most of them
  localparam int STALL_POINTS [8] = '{2, 3, 4, 5, 10, 19, 28, 0};

  int lost [2] = '{0, 0};

  // Offer the next stimulus beats, the same number on each stream, and wait until all are taken
  task automatic drive_each(input int per_stream);
    stim_stop = stim_pos + 2 * per_stream;
    while (!drive_done()) @(negedge clk_sample);
    @(negedge clk_sample);
  endtask

  task automatic check_written(input string when);
    for (int s = 0; s < 2; s++)
      expect_reg(stream_reg(s, SAMPLES), 32'(accepted[s] - lost[s]), $sformatf("SAMPLES of stream %0d %s", s, when));
  endtask

  task automatic expect_overflow(input logic [1:0] want, input string when);
    logic [31:0] pending;
    reg_read(REG_IRQ_STATUS, pending);
    if (pending[3:2] !== want)
      fail($sformatf("IRQ_STATUS.OVERFLOW1/0 is %b %s, expected %b (0x%08h)", pending[3:2], when, want, pending));
  endtask

  // Stop the core clock at each read pointer and offer more beats than a FIFO holds
  task automatic overflow_test();
    foreach (STALL_POINTS[k]) begin
      int run;
      int taken_before [2];

      // Run both streams up to the chosen read pointer and let the core empty both FIFOs
      run = (STALL_POINTS[k] - (accepted[0] - lost[0])) & 31;
      if (run < MIN_RUN) run += 32;
      drive_each(run);
      repeat (DRAIN_CYCLES) @(negedge clk_sample);
      check_written($sformatf("before stall %0d", k));
      expect_overflow(2'b00, $sformatf("before stall %0d", k));

      // Stop the core, then fill both FIFOs and overflow them
      core_running = 0;
      repeat (4) @(negedge clk_sample);
      taken_before = accepted;
      drive_each(STALL_BEATS);
      for (int s = 0; s < 2; s++) begin
        int taken = accepted[s] - taken_before[s];
        if (taken != STALL_BEATS)
          fail($sformatf("stall %0d: stream %0d took %0d of %0d beats at the port", k, s, taken, STALL_BEATS));
        if (taken > FIFO_DEPTH) lost[s] += taken - FIFO_DEPTH;
      end

      // Restart the core with the port idle, so that no beat meets a stale full flag
      repeat (4) @(negedge clk_sample);
      core_running = 1;
      repeat (DRAIN_CYCLES) @(negedge clk_sample);
      check_written($sformatf("after stall %0d", k));

      // Clear both overflow bits by writing 1
      expect_overflow(2'b11, $sformatf("after stall %0d", k));
      reg_write(REG_IRQ_STATUS, 32'h0000_000C);
      expect_overflow(2'b00, $sformatf("after clearing stall %0d", k));
    end
    note($sformatf("sample FIFOs overflowed in %0d core stalls: %0d and %0d samples dropped, OVERFLOW set and cleared",
                   $size(STALL_POINTS), lost[0], lost[1]));
  endtask

  // Thresholds too high for the signal keep both streams in acquisition, and the
  // correct ones must be taken there, with no symbol boundary to wait for.
  // PLATEAU_THR alone cannot do it: at 30 dB SNR the peak still passes at 255,
  // so POWER_MIN goes above any window energy of 16-bit samples as well.
  task automatic run_power_min();
    longint      pause;
    longint      target;
    logic [31:0] status;

    reg_write(REG_PLATEAU_THR, 32'hFF);
    reg_write(REG_POWER_MIN, 32'h1_FFFF);
    apply_config(0);
    expect_reg(REG_PLATEAU_THR, 32'hFF, "PLATEAU_THR after the change");
    expect_reg(REG_POWER_MIN, 32'h1_FFFF, "POWER_MIN after the change");
    note("PLATEAU_THR set to 255 and POWER_MIN to 0x1FFFF");

    // Overflow the sample FIFOs while no record can come. Both correlators
    // restart when the good thresholds are applied, and no record or transform
    // uses a sample from before that.
    overflow_test();

    // Drive two symbols past the first valid output, then pause where a restart is clean
    pause = 4096 + cfg["window"] + 2 * LONG_SYMBOL;
    while (!restart_clear(pause, cfg["window"])) pause += 50;
    stim_stop = lines_for_count(pause);
    wait_drive_done();
    #(400 * SAMPLE_PERIOD);
    if (records_seen != 0) fail($sformatf("%0d records with the thresholds too high", records_seen));
    reg_read(REG_STATUS, status);
    if (status[4:1] != 0) fail($sformatf("STATUS is 0x%08h with the thresholds too high, expected no lock or tracking", status));
    for (int s = 0; s < 2; s++)
      expect_reg(stream_reg(s, RECORDS), 32'h0, $sformatf("RECORDS of stream %0d with the thresholds too high", s));
    note($sformatf("no plateau in %0d samples", accepted[0] - lost[0]));

    // Apply the case's thresholds in acquisition and expect the loops to lock
    reg_write(REG_PLATEAU_THR, cfg["thr"]);
    reg_write(REG_POWER_MIN, cfg["power_min"]);

    // Match the records with the dropped samples added to their indices
    for (int s = 0; s < 2; s++) begin
      epoch[s] = 1;
      offset[s] = lost[s];
    end
    apply_config(0);
    note($sformatf("PLATEAU_THR %0d and POWER_MIN %0d applied in acquisition at sample %0d", cfg["thr"],
                   cfg["power_min"], accepted[0]));

    target = relock_target(accepted[0], cfg["window"], lock_count() - 1);
    stop_after(target < 0 ? stim.size() * 2 : target + 300, "a locked record after the good thresholds");
    drain();
    after_disturbance_checks(0);
    for (int s = 0; s < 2; s++)
      if (locked_seen[s][1] == 0) fail($sformatf("stream %0d never locked after the good thresholds were applied", s));
  endtask

  // Register and interrupt behaviour, a fabric reset, then back-pressure until records drop
  task automatic run_protocol();
    logic [31:0] data;
    logic [31:0] pending;
    logic [15:0] unmapped [] = '{16'h0014, 16'h0018, 16'h001C, 16'h0040, 16'h00FC, 16'h0128,
                                 16'h0168, 16'h017C, 16'h0184, 16'h0FFC, 16'h2110, 16'h8000, 16'hFFFC};
    logic [15:0] rw_regs [] = '{REG_IRQ_ENABLE, REG_WINDOW, REG_PLATEAU_THR, REG_POWER_MIN, REG_LONG_MIN,
                                REG_LOCK_CFG, REG_OCC_THR, REG_ECC_INJ_CTRL, REG_ECC_INJ_INDEX, REG_CTRL};
    logic [31:0] patterns [] = '{32'h0000_0155, 32'h0000_0155, 32'h0000_00A5, 32'h0001_2345, 32'h0000_005A,
                                 32'h0000_5A3C, 32'h0000_3456, 32'h0000_0155, 32'h1234_5678, 32'h0000_0000};
    logic [31:0] restore [];
    int          held_before;
    realtime     start;

    // Sizes, alignment and holes in the map
    expect_error(REG_ID, 0, 3'd0, "byte read of ID");
    expect_error(REG_ID, 0, 3'd1, "halfword read of ID");
    expect_error(REG_ID, 0, 3'd3, "doubleword read of ID");
    expect_error(REG_WINDOW, 1, 3'd0, "byte write of WINDOW");
    expect_error(REG_WINDOW, 1, 3'd1, "halfword write of WINDOW");
    expect_error(stream_reg(0, RECORDS), 0, 3'd1, "halfword read of RECORDS");
    expect_error(acc_addr(1, 5), 0, 3'd0, "byte read of an accumulator");
    expect_error(16'h0002, 0, 3'd2, "unaligned read at 0x0002");
    expect_error(16'h0021, 0, 3'd2, "unaligned read at 0x0021");
    expect_error(16'h0026, 1, 3'd2, "unaligned write at 0x0026");
    expect_error(16'h0102, 0, 3'd2, "unaligned read at 0x0102");
    foreach (unmapped[i]) expect_error(unmapped[i], 0, 3'd2, $sformatf("read of unmapped 0x%04h", unmapped[i]));
    expect_error(16'h0040, 1, 3'd2, "write of unmapped 0x0040");
    expect_reg(REG_WINDOW, cfg["window"], "WINDOW after refused writes");
    expect_reg(REG_PLATEAU_THR, cfg["thr"], "PLATEAU_THR after refused writes");
    note("size, alignment and map errors checked");

    // Read right after write, then put the configuration back
    restore = new[rw_regs.size()];
    foreach (rw_regs[i]) reg_read(rw_regs[i], restore[i]);
    foreach (rw_regs[i]) begin
      logic [31:0] value;
      bit error_write;
      bit error_read;
      ahb.claim();
      @(negedge clk_fabric);
      ahb.transfer_now(rw_regs[i], 1, 3'd2, patterns[i], value, error_write);
      ahb.transfer_now(rw_regs[i], 0, 3'd2, 32'h0, value, error_read);
      ahb.release_bus();
      if (error_write || error_read || value != patterns[i])
        fail($sformatf("0x%04h read 0x%08h right after writing 0x%08h", rw_regs[i], value, patterns[i]));
    end
    foreach (rw_regs[i]) reg_write(rw_regs[i], restore[i]);
    foreach (rw_regs[i]) expect_reg(rw_regs[i], restore[i], $sformatf("0x%04h restored", rw_regs[i]));

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, data);
    if (data[0] != 1 || data[5] != 0) fail($sformatf("STATUS is 0x%08h after a write", data));
    note("read-after-write and read-only registers checked");

    // Write-one-to-clear and the interrupt line
    reg_read(REG_IRQ_STATUS, pending);
    if (!pending[9]) fail($sformatf("IRQ_STATUS.CLEAR_DONE not set (0x%08h)", pending));
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 32'h200);
    repeat (3) @(negedge clk_fabric);
    if (irq !== 1'b1) fail("irq low with CLEAR_DONE pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1FF);
    expect_reg(REG_IRQ_STATUS, 32'h200, "IRQ_STATUS after clearing other bits");
    reg_write(REG_IRQ_STATUS, 32'h200);
    expect_reg(REG_IRQ_STATUS, 32'h000, "IRQ_STATUS after clearing CLEAR_DONE");
    repeat (3) @(negedge clk_fabric);
    if (irq !== 1'b0) fail("irq still high after CLEAR_DONE was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h003);
    note("write-one-to-clear and irq checked");

    // Lock raises the interrupt
    stim_stop = stim.size();
    while (locked_seen[0][0] + locked_seen[1][0] == 0 && !drive_done()) #(20.0);
    start = $realtime;
    while (irq !== 1'b1 && $realtime - start < 2000.0) @(negedge clk_fabric);
    if (irq !== 1'b1) fail("irq did not rise within 2 us of the first locked record");
    reg_read(REG_IRQ_STATUS, pending);
    if (pending[1:0] == 0) fail($sformatf("no LOCK change bit in IRQ_STATUS 0x%08h after a locked record", pending));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    repeat (3) @(negedge clk_fabric);
    if (irq !== 1'b0) fail("irq still high with IRQ_ENABLE 0");
    irq_lock_checkable = 0;
    note("lock interrupt seen");
    while (!(locked_seen[0][0] > 0 && locked_seen[1][0] > 0) && !drive_done()) #(100.0);

    // Hold the record port for four symbol periods, so eight records meet a FIFO of four
    drop_allowed = 1;
    rec_hold = 1;
    held_before = records_made();
    hold_start = $realtime;
    note("record port held");
    fabric_reset_test();
    held_high_test();
    while (records_made() - held_before < 8 && !drive_done()) #(1000.0);
    if (records_made() - held_before < 8) fail($sformatf("only %0d records made during the hold", records_made() - held_before));
    hold_end = $realtime;
    rec_hold = 0;
    note($sformatf("record port released after %0d records were made", records_made() - held_before));

    stop_after(accepted[0] + 200, "records after the back-pressure");
    acc_sample_only = 1;
    drain();

    // The newest records are the ones dropped, so count the missing tail too
    for (int s = 0; s < 2; s++) dropped[s] += records_made_by(s) - rec_next[s];
    if (dropped[0] + dropped[1] == 0) fail("no record was dropped during the back-pressure");
    note($sformatf("records dropped: %0d on stream 0, %0d on stream 1", dropped[0], dropped[1]));
    check_drops_newest();
    reg_read(REG_IRQ_STATUS, pending);
    if (!pending[8]) fail($sformatf("IRQ_STATUS.REC_DROP not set after drops (0x%08h)", pending));
    check_counters();
    acc_clear_expect();
    for (int s = 0; s < 2; s++)
      foreach (rec_lines[s][i])
        if (rec_lines[s][i][9] && longint'(rec_lines[s][i][63:32]) + 127 < accepted[s] &&
            sym_of_end[s].exists(longint'(rec_lines[s][i][63:32])))
          acc_add_symbol(s, sym_of_end[s][longint'(rec_lines[s][i][63:32])]);
    compare_acc("the transformed lines of rec_s*.hex");
  endtask

  realtime hold_start = 0;
  realtime hold_end = 0;

  // Window close time of a model record, or -1 before the driven samples
  function automatic realtime close_time(int s, logic [127:0] line);
    longint close = longint'(line[63:32]) + 127;
    if (close >= accept_time[s].size()) return -1;
    return accept_time[s][close];
  endfunction

  // A full FIFO drops the new record whole: the kept ones are the oldest of the
  // hold, and the record on offer counts as one of the four
  function automatic void check_drops_newest();
    realtime newest_kept = 0;
    realtime oldest_dropped = 0;
    int      made = 0;
    int      kept = 0;
    for (int s = 0; s < 2; s++)
      foreach (rec_lines[s][i]) begin
        realtime close = close_time(s, rec_lines[s][i]);
        bit      delivered = 0;
        if (close < hold_start || close > hold_end) continue;
        made++;
        foreach (history[s][h]) if (history[s][h].beat0 == rec_lines[s][i][63:0]) delivered = 1;
        if (delivered) begin
          kept++;
          if (close > newest_kept) newest_kept = close;
        end else if (oldest_dropped == 0 || close < oldest_dropped) begin
          oldest_dropped = close;
        end
      end
    note($sformatf("back-pressure: %0d records closed during the hold, %0d kept", made, kept));
    if (made < 8) fail($sformatf("only %0d records closed during the hold", made));
    if (kept != 4) fail($sformatf("%0d of the records made during the hold were kept, expected 4", kept));
    if (oldest_dropped != 0 && oldest_dropped < newest_kept)
      fail($sformatf("a record closed at %0.1f ns was dropped while a later one (%0.1f ns) was kept", oldest_dropped, newest_kept));
  endfunction

  // Records whose search windows have closed on the driven samples
  function automatic int records_made_by(int s);
    int made = 0;
    foreach (rec_lines[s][i]) if (longint'(rec_lines[s][i][63:32]) + 127 < accepted[s]) made++;
    return made;
  endfunction

  function automatic int records_made();
    return records_made_by(0) + records_made_by(1);
  endfunction

  // A low read holds the high half; a high read on its own fetches the word again
  task automatic held_high_test();
    int          line = -1;
    int          sym;
    int          r = -1;
    logic [63:0] word_old = '0;
    logic [63:0] word_new;
    logic [31:0] low;
    logic [31:0] high_held;
    logic [31:0] high_fresh;
    bit          error [3];

    foreach (rec_lines[0][i]) begin
      if (line < 0 && rec_lines[0][i][9] && longint'(rec_lines[0][i][63:32]) > accepted[0] + 100 &&
          sym_of_end[0].exists(longint'(rec_lines[0][i][63:32]))) begin
        sym = sym_of_end[0][longint'(rec_lines[0][i][63:32])];
        for (int k = 0; k < RBS && r < 0; k++) if (rb_lines[0][RBS * sym + k][35]) r = k;
        if (r >= 0) line = i;
      end
    end
    if (line < 0 || cfg["acc_en"] == 0) begin
      fail("no transformed symbol with an occupied RB ahead for the held-high test");
      return;
    end

    for (int i = 0; i < line; i++)
      if (rec_lines[0][i][9]) word_old = acc_add(word_old, rb_lines[0][RBS * sym_of_end[0][longint'(rec_lines[0][i][63:32])] + r]);
    word_new = acc_add(word_old, rb_lines[0][RBS * sym + r]);

    // Low half before the update, high halves after it
    while (accepted[0] <= rec_lines[0][line][63:32]) #(20.0);
    #(300 * core_period);
    ahb.claim();
    @(negedge clk_fabric);
    ahb.transfer_now(acc_addr(0, r), 0, 3'd2, 32'h0, low, error[0]);
    #(12_000 * core_period);
    @(negedge clk_fabric);
    ahb.transfer_now(acc_addr(0, r) + 16'd4, 0, 3'd2, 32'h0, high_held, error[1]);
    ahb.transfer_now(acc_addr(0, r) + 16'd4, 0, 3'd2, 32'h0, high_fresh, error[2]);
    ahb.release_bus();

    if (error[0] || error[1] || error[2]) fail("accumulator read ended with ERROR in the held-high test");
    if (low != word_old[31:0]) fail($sformatf("held-high test: low half 0x%08h before the update, expected 0x%08h", low, word_old[31:0]));
    if (high_held != word_old[63:32]) fail($sformatf("held-high test: high half 0x%08h after a low read, expected the held 0x%08h", high_held, word_old[63:32]));
    if (high_fresh != word_new[63:32]) fail($sformatf("held-high test: lone high read 0x%08h, expected the updated 0x%08h", high_fresh, word_new[63:32]));
    note($sformatf("held high half checked on stream 0 RB %0d", r));
  endtask

  //--------------------------------------------------------------------------
  // Detection off the symbol end
  //--------------------------------------------------------------------------

  // Once locked, every record is a hit, its prefix length is right and its
  // END (64 later for a long prefix) lies within the timing limit of a true end
  task automatic check_detection();
    bit ok;
    int limit = cfg.exists("timing_limit") ? cfg["timing_limit"] : 16;

    for (int s = 0; s < 2; s++) begin
      longint true_end [$];
      bit     true_long [$];
      int     locked = 0;
      int     misses = 0;
      int     wrong_long = 0;
      int     worst = 0;
      bit     seen_lock = 0;

      read_hex($sformatf("true_s%0d.hex", s), 9, ok);
      if (!ok) return;
      foreach (hex_buffer[i]) begin
        true_long.push_back(hex_buffer[i][32]);
        true_end.push_back(longint'(hex_buffer[i][31:0]) + (hex_buffer[i][32] ? 64 : 0));
      end
      if (true_end.size() == 0) begin
        fail($sformatf("true_s%0d.hex lists no symbol", s));
        continue;
      end

      foreach (history[s][h]) begin
        logic [63:0] b0 = history[s][h].beat0;
        longint      reported = longint'(b0[63:32]) + (b0[7] ? 64 : 0);
        int          nearest = 0;
        longint      distance;
        if (!seen_lock && !b0[6]) continue;
        seen_lock = 1;
        locked++;
        foreach (true_end[i])
          if ((true_end[i] - reported) * (true_end[i] - reported) <
              (true_end[nearest] - reported) * (true_end[nearest] - reported))
            nearest = i;
        distance = reported - true_end[nearest];
        if (distance < 0) distance = -distance;
        if (distance > worst) worst = distance;
        if (!b0[8]) misses++;
        if (b0[7] != true_long[nearest]) begin
          wrong_long++;
          note($sformatf("stream %0d: LONG %0d where the prefix is %0d samples: %s", s, b0[7],
                         true_long[nearest] ? 352 : 288, describe(b0, history[s][h].beat1)));
        end
      end

      note($sformatf("stream %0d detection at %0d dB SNR, echo %0d samples: %0d locked records, worst timing %0d samples (limit %0d), %0d misses, %0d wrong prefix lengths",
                     s, cfg["snr_db"], cfg["echo_delay"], locked, worst, limit, misses, wrong_long));
      if (locked == 0) fail($sformatf("stream %0d never locked", s));
      if (worst > limit) fail($sformatf("stream %0d: timing off by %0d samples, the limit is %0d", s, worst, limit));
      if (misses != 0) fail($sformatf("stream %0d: %0d misses while locked", s, misses));
      if (wrong_long != 0) fail($sformatf("stream %0d: %0d of %0d locked records have the wrong prefix length", s, wrong_long, locked));
    end
  endtask

  // The case must carry an RB sum past 2^34 and then add to it
  localparam int TONE_RB = 147;

  task automatic check_rb_full();
    logic [47:0] sum = acc_lines[TONE_RB][47:0];
    note($sformatf("stream 0 RB %0d: power %0d (%0.2f x 2^34) after %0d transforms", TONE_RB, sum,
                   real'(sum) / real'(64'd1 << 34), xform_seen[0][0]));
    if (sum < (48'd1 << 34) + (48'd1 << 30)) fail($sformatf("stream 0 RB %0d ends at power %0d, not far enough past 2^34", TONE_RB, sum));
  endtask

  //--------------------------------------------------------------------------
  // Core reset after each interrupt event
  //--------------------------------------------------------------------------

  localparam logic [31:0] IRQ_ALL = 32'h3FF;

  function automatic string irq_names(logic [31:0] bits);
    string names [10] = '{"LOCK0", "LOCK1", "OVERFLOW0", "OVERFLOW1", "ECC0", "ECC1", "SKIP0", "SKIP1",
                          "REC_DROP", "CLEAR_DONE"};
    string text = "";
    for (int i = 0; i < 10; i++)
      if (bits[i]) text = {text, text.len() ? " " : "", names[i]};
    return text.len() ? text : "none";
  endfunction

  task automatic wait_irq(input logic [31:0] bits, input realtime limit, input string what);
    logic [31:0] pending;
    realtime     start = $realtime;
    forever begin
      reg_read(REG_IRQ_STATUS, pending);
      if ((pending & bits) == bits) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: IRQ_STATUS 0x%08h (%s) after %0.1f us, expected %s", what, pending,
                       irq_names(pending), limit / 1000.0, irq_names(bits)));
        return;
      end
      #(500.0);
    end
    note($sformatf("%s: IRQ_STATUS 0x%08h (%s)", what, pending, irq_names(pending)));
  endtask

  // Clear every bit with the stimulus paused, reset the core alone and expect no bit to rise
  task automatic quiet_core_reset(input string after);
    logic [31:0] pending;
    int          resets_before = core_resets;

    stim_pause = 1;
    while (offer_pending) @(negedge clk_sample);
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_reg(REG_IRQ_STATUS, 32'h0, {"IRQ_STATUS cleared before the core reset after ", after});

    @(negedge clk_core);
    rst_core_n = 0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1;
    while (core_resets == resets_before || core_in_reset) @(negedge clk_core);
    wait_core_ready(60_000.0);
    #(3000.0);
    for (int s = 0; s < 2; s++) life_start[s] = history[s].size();

    reg_read(REG_IRQ_STATUS, pending);
    if (pending != 0)
      fail($sformatf("core reset after %s: IRQ_STATUS 0x%08h (%s) rose with no event", after, pending, irq_names(pending)));
    else
      note($sformatf("core reset after %s: IRQ_STATUS stays 0", after));
    reg_write(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // One pass of the accumulator clear
  task automatic clear_pass(input string when);
    logic [31:0] ctrl;
    realtime     start = $realtime;
    reg_write(REG_CTRL, (cfg["acc_en"] != 0 ? 32'h100 : 32'h0) | 32'h2);
    do reg_read(REG_CTRL, ctrl); while (ctrl[1] && $realtime - start < 20_000.0);
    wait_irq(32'h200, 5000.0, {"clear pass ", when});
  endtask

  // Overflow each sample FIFO by exactly one beat with the core clock stopped
  task automatic overflow_once(input string when);
    stim_pause = 0;
    stim_stop = stim_pos;
    repeat (DRAIN_CYCLES) @(negedge clk_sample);
    core_running = 0;
    repeat (4) @(negedge clk_sample);
    drive_each(FIFO_DEPTH + 1);
    repeat (4) @(negedge clk_sample);
    core_running = 1;
    wait_irq(32'h00C, 5000.0, {"sample overflow ", when});
  endtask

  // A double-bit injection on stream 0 a little ahead of the write counter
  task automatic ecc_once(input string when);
    logic [31:0] samples;
    reg_read(stream_reg(0, SAMPLES), samples);
    reg_write(REG_ECC_INJ_INDEX, samples + 200);
    reg_write(REG_ECC_INJ_CTRL, 32'h0000_0003);
    apply_config(0);
    stim_pause = 0;
    stim_stop = stim.size();
    wait_irq(32'h010, 40_000.0, {"double-bit error ", when});
  endtask

  // Lock on both streams, a skip on stream 0 and a record drop, from the stimulus
  // Hold the record port from the start, so that drops come with the first skips
  task automatic stream_events(input string when);
    stim_pause = 0;
    stim_stop = stim.size();
    rec_hold = 1;
    wait_irq(32'h143, 200_000.0, {"lock, skip and record drop ", when});
    rec_hold = 0;
  endtask

  task automatic run_reset_events();
    records_loose = 1;
    drop_allowed = 1;
    irq_lock_checkable = 0;

    // configure() ended with a clear pass
    wait_irq(32'h200, 2000.0, "clear pass before the reset");
    quiet_core_reset("a clear pass");
    clear_pass("after the reset");

    overflow_once("before the reset");
    quiet_core_reset("a sample overflow");
    overflow_once("after the reset");

    ecc_once("before the reset");
    quiet_core_reset("a double-bit error");
    ecc_once("after the reset");

    // Lock, skip and drop need whole symbols, so they come last
    stream_events("before the reset");
    quiet_core_reset("lock, skip and record drop");
    stream_events("after the reset");
    stim_pause = 1;
  endtask

  //--------------------------------------------------------------------------
  // Fabric reset on a bus with this slave alone
  //--------------------------------------------------------------------------

  task automatic fabric_pulse(input int cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 0;
    repeat (cycles) @(negedge clk_fabric);
    rst_fabric_n = 1;
  endtask

  task automatic wait_fabric_out();
    do @(negedge clk_fabric); while (fabric_in_reset);
  endtask

  task automatic expect_id_okay(input string when);
    logic [31:0] data;
    bit          error;
    ahb.transfer(REG_ID, 0, 3'd2, 32'h0, data, error);
    if (error) fail($sformatf("read of ID %s ended with ERROR", when));
    else if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h %s", data, when));
  endtask

  task automatic expect_irq_clear(input string when);
    logic [31:0] pending;
    reg_read(REG_IRQ_STATUS, pending);
    if (pending != 0) fail($sformatf("IRQ_STATUS 0x%08h (%s) %s", pending, irq_names(pending), when));
  endtask

  task automatic run_fabric_single();
    logic [31:0] data;
    bit          error;
    bit          done;

    if (!ahb.single_slave) fail("the fabric_single run needs +single_slave");
    note($sformatf("single-slave bus: %0d wait states in IDLE data phases so far", ahb.idle_waits));
    reg_write(REG_IRQ_STATUS, IRQ_ALL);

    // Between transfers with the slave deselected
    ahb.claim();
    fabric_pulse(4);
    wait_fabric_out();
    repeat (8) @(negedge clk_fabric);
    ahb.release_bus();
    expect_id_okay("after a fabric reset between transfers");
    expect_irq_clear("after a fabric reset between transfers");
    note("fabric reset between transfers, slave deselected");

    // An IDLE transfer to the slave held through the reset
    ahb.claim();
    @(negedge clk_fabric);
    ahb.hsel = 1;
    ahb.htrans = 2'b00;
    fabric_pulse(6);
    wait_fabric_out();
    repeat (8) @(negedge clk_fabric);
    ahb.hsel = 0;
    ahb.release_bus();
    expect_id_okay("after a fabric reset with an IDLE transfer");
    note("fabric reset with an IDLE transfer to the slave");

    // A write presented while the reset is in effect is taken after it
    @(negedge clk_fabric);
    rst_fabric_n = 0;
    wait (fabric_in_reset);
    done = 0;
    fork
      begin
        ahb.transfer(REG_WINDOW, 1, 3'd2, 32'h0000_0155, data, error);
        done = 1;
      end
    join_none
    repeat (3) @(negedge clk_fabric);
    rst_fabric_n = 1;
    wait (done);
    if (error) fail("write presented during the fabric reset ended with ERROR");
    expect_reg(REG_WINDOW, 32'h155, "WINDOW written across the fabric reset");
    expect_irq_clear("after a fabric reset with a write waiting");
    note("write presented during the fabric reset");

    // A core read cut by the reset ends with ERROR, the next transfer with OKAY
    ahb.claim();
    @(negedge clk_fabric);
    cut_done = 0;
    fork
      begin
        ahb.transfer_now(stream_reg(0, SAMPLES), 0, 3'd2, 32'h0, cut_data, cut_error);
        cut_done = 1;
      end
    join_none
    wait (ahb.data_phase);
    @(negedge clk_fabric);
    rst_fabric_n = 0;
    wait (fabric_in_reset);
    if (cut_done) fail("the core read ended before the fabric reset took effect, so the cut was not tested");
    repeat (2) @(negedge clk_fabric);
    rst_fabric_n = 1;
    wait (cut_done);
    ahb.transfer_now(REG_ID, 0, 3'd2, 32'h0, next_data, next_error);
    repeat (8) @(negedge clk_fabric);
    ahb.release_bus();
    if (!cut_error) fail("the core read cut by the fabric reset ended with OKAY");
    if (next_error) fail("the transfer after the cut read ended with ERROR");
    else if (next_data != ID_VALUE) fail($sformatf("the transfer after the cut read read ID as 0x%08h", next_data));
    expect_irq_clear("after a fabric reset during a core read");
    note("fabric reset during a core read");

    // Back-to-back resets with the bus idle
    for (int i = 0; i < 3; i++) begin
      fabric_pulse(3 + i);
      wait_fabric_out();
      @(negedge clk_fabric);
    end
    expect_id_okay("after back-to-back fabric resets");
    note($sformatf("single-slave bus: %0d wait states in IDLE data phases in all", ahb.idle_waits));
  endtask

  //--------------------------------------------------------------------------
  // Sample backlog
  //--------------------------------------------------------------------------

  localparam int BACKLOG_BEATS = 2 * FIFO_DEPTH;
  localparam int BACKLOG_GAP   = 1537;

  // Wait until the core has written every accepted sample of both streams
  task automatic wait_fifos_empty(input string when, output realtime took);
    logic [31:0] count [2];
    realtime     start = $realtime;
    forever begin
      for (int s = 0; s < 2; s++) reg_read(stream_reg(s, SAMPLES), count[s]);
      if (count[0] == 32'(accepted[0]) && count[1] == 32'(accepted[1])) break;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: SAMPLES %0d/%0d still short of the %0d/%0d accepted after 5 us", when, count[0], count[1],
                       accepted[0], accepted[1]));
        break;
      end
    end
    took = $realtime - start;
  endtask

  // Let the FIFOs empty, stop the core and fill both FIFOs, then restart the core
  realtime backlog_worst = 0;

  task automatic backlog_stall();
    realtime took;
    while (!drive_done()) @(negedge clk_sample);
    wait_fifos_empty("before a backlog", took);
    core_running = 0;
    repeat (2) @(negedge clk_sample);
    stim_stop = stim_pos + BACKLOG_BEATS;
    while (!drive_done()) @(negedge clk_sample);
    repeat (2) @(negedge clk_sample);
    core_running = 1;
    wait_fifos_empty("after a backlog", took);
    if (took > backlog_worst) backlog_worst = took;
  endtask

  task automatic run_backlog();
    int     stop;
    int     stalls = 0;
    int     ends_before;
    longint target;

    // Full FIFOs behind a stopped core clock, spread over two transforms a stream
    stop = safe_stop(xform_target(2) + 300);
    for (int point = BACKLOG_GAP; point + BACKLOG_BEATS < stop; point += BACKLOG_GAP) begin
      stim_stop = point;
      backlog_stall();
      stalls++;
    end
    stim_stop = stop;
    wait_drive_done();
    #(400 * SAMPLE_PERIOD);
    note($sformatf("%0d backlogs of %0d beats with the core clock stopped, each written within %0.0f ns, %0d and %0d records so far",
                   stalls, BACKLOG_BEATS, backlog_worst, history[0].size(), history[1].size()));
    for (int s = 0; s < 2; s++) check_all_records(s);
    check_written("after the backlogs");
    expect_overflow(2'b00, "after the backlogs");

    // Core reset, then the core comes out of it to full FIFOs
    stim_stop = stim.size();
    wait_restart_point(accepted[0] + 250, cfg["window"]);
    stim_pause = 1;
    while (offer_pending) @(negedge clk_sample);
    switch_on_flush = 1;
    ends_before = flush_ends;
    @(negedge clk_core);
    rst_core_n = 0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1;
    while (flush_ends == ends_before) @(negedge clk_sample);
    core_running = 0;
    stim_stop = stim_pos + BACKLOG_BEATS;
    stim_pause = 0;
    while (!drive_done()) @(negedge clk_sample);
    repeat (2) @(negedge clk_sample);
    core_running = 1;
    for (int s = 0; s < 2; s++) life_start[s] = history[s].size();
    note("core reset released into full sample FIFOs");
    wait_core_ready(60_000.0);

    target = relock_target(flush_end_count[0], cfg["window"], lock_count());
    stop_after(target < 0 ? stim.size() * 2 : target + 300, "one transform after relock");
    drain();
    after_disturbance_checks();
  endtask

  //--------------------------------------------------------------------------
  // Main sequence
  //--------------------------------------------------------------------------

  realtime deadline = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    case_dir = {case_root, "/", case_name};
    $display("run: test %s, case %s, clk_core %0.4f ns", test_name, case_name, core_period);

    need_sym2 = test_name == "window_change";
    need_acc = test_name inside {"workload", "freq_step", "skew", "skew_over", "rb_edges", "ecc", "detect", "rb_full"};
    load_case();
    if (errors != 0) finish_run();

    deadline = stim.size() * SAMPLE_PERIOD * 1.1 + (test_name == "reset_events" ? 700_000.0 : 300_000.0);
    fork
      begin
        #(deadline);
        fail($sformatf("watchdog: the run took longer than %0.1f us", deadline / 1000.0));
        finish_run();
      end
    join_none

    bring_up();
    expect_reg(REG_WINDOW, cfg["window"], "WINDOW");

    case (test_name)
      "workload", "freq_step", "skew", "skew_over", "rb_edges", "ecc",
      "detect", "rb_full":          run_full();
      "reset_events":  run_reset_events();
      "fabric_single": run_fabric_single();
      "backlog":       run_backlog();
      "power_min":     run_power_min();
      "acc_read":      run_acc_read();
      "reset_core":    run_reset_core();
      "reset_sample":  run_reset_sample();
      "reset_fabric":  run_reset_fabric();
      "window_change": run_window_change();
      "protocol":      run_protocol();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
