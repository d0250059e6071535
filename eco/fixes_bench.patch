diff -ruN a/tb/checks/core_reset_watch.sv b/tb/checks/core_reset_watch.sv
--- a/tb/checks/core_reset_watch.sv
+++ b/tb/checks/core_reset_watch.sv
@@ -0,0 +1,16 @@
+// Core reset watch
+
+`timescale 1ns/1ps
+
+// Copy the core's own reset to the testbench, which then holds the sample port to it
+module core_reset_watch (
+  input logic rst_core
+);
+
+  initial iqa_tb.core_reset_watched = 1;
+
+  always @(rst_core) iqa_tb.core_reset_level = rst_core === 1'b1;
+
+endmodule
+
+bind iqa core_reset_watch u_core_reset_watch (.rst_core (rst_core));
diff -ruN a/tb/checks.mk b/tb/checks.mk
--- a/tb/checks.mk
+++ b/tb/checks.mk
@@ -116,3 +116,78 @@
 	grep -q "^check-detection: FAIL:" $(DETECT_DIR)/negative.log \
 	  && echo "check-detection-negative: PASS (failed as expected: $$(grep '^check-detection: FAIL' $(DETECT_DIR)/negative.log))" \
 	  || { echo "check-detection-negative: FAIL, no unlisted failure reported"; tail -5 $(DETECT_DIR)/negative.log; exit 1; }
+
+# Runs of the main bench for three faults of release 1.0: core resets while
+# both streams stream, REC_DROP after drops of both streams a beat apart, and
+# the transform at NUM_CMUL = 3. Each entry is one run, its plusargs joined
+# by commas, and passes only as a detection run does. They stand here, with
+# the detection runs, because the design's list of runs is full.
+FAULT_DIR        = $(CHECKS_OUT)/faults
+FAULT_BIN        = $(FAULT_DIR)/obj/faults
+comma           := ,
+RESET_STREAM_RUN ?= test=reset_stream,case=resets
+REC_DROP_PHASES  ?= 0.315 0.675 2.587
+REC_DROP_RUNS    ?= $(foreach phase,$(REC_DROP_PHASES),test=rec_drop,case=rb_full,fabric_phase_ns=$(phase))
+CMUL3_RUNS       ?= test=workload,case=workload test=freq_step,case=freq_step test=skew,case=skew_late \
+                    test=freq_far,case=freq_far test=rb_edges,case=rb_edges test=reset_core,case=resets \
+                    test=reset_sample,case=resets test=window_change,case=window_change test=ecc,case=ecc \
+                    test=protocol,case=resets test=skew_over,case=skew_over test=power_min,case=resets \
+                    test=rb_full,case=rb_full
+
+.PHONY: check-reset-stream check-rec-drop check-num-cmul-3
+
+# Run the bench $(2) once for each entry of $(3), with logs under $(4)
+define bench_runs
+	@mkdir -p $(4); failed=""; \
+	for run in $(3); do \
+	  log=$(4)/$$run.log; \
+	  echo "$(1): running $$run, log in $$log"; \
+	  timeout 900 $(2) $$(echo "$$run" | sed 's/^/+/; s/,/ +/g') +period_ns=0.9434 > $$log 2>&1; status=$$?; \
+	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $$log; then \
+	    echo "  PASS $$run"; \
+	  else \
+	    echo "  FAIL $$run (exit $$status)"; grep -E "^FAIL|%Error|Assertion failed" $$log | head -8; failed="$$failed $$run"; \
+	  fi; \
+	done; \
+	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
+	echo "$(1): PASS"
+endef
+
+# The ports do not show when the core's reset takes effect, so these runs
+# judge the sample port against the core's own reset, which
+# core_reset_watch.sv copies into the bench
+$(FAULT_BIN): $(CHECK_RTL) tb/checks/iqa_models.v tb/checks/core_reset_watch.sv tb/iqa_tb.sv tb/iqa_tb_ahb.sv
+	@mkdir -p $(FAULT_DIR)
+	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
+	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(CHECK_JOBS) \
+	  --Mdir $(FAULT_DIR)/obj --top-module iqa_tb -o faults \
+	  tb/checks/iqa_models.v $(CHECK_RTL) tb/iqa_tb_ahb.sv tb/iqa_tb.sv tb/checks/core_reset_watch.sv \
+	  > $(FAULT_DIR)/build.log 2>&1 || { tail -20 $(FAULT_DIR)/build.log; exit 1; }
+
+check-reset-stream: $(FAULT_BIN)
+	$(call bench_runs,check-reset-stream,$(FAULT_BIN),$(RESET_STREAM_RUN),$(FAULT_DIR))
+
+check-rec-drop: $(FAULT_BIN)
+	$(call bench_runs,check-rec-drop,$(FAULT_BIN),$(REC_DROP_RUNS),$(FAULT_DIR))
+
+# The top's NUM_CMUL default is raised to 3 in a copy of iqa.sv, because the
+# bench must not override the parameter. +num_cmul=3 gives the bench the
+# engine times of that size, so a build at 2 fails on BFLY_CYCLES.
+CMUL3_DIR = $(CHECKS_OUT)/num_cmul_3
+CMUL3_BIN = $(CMUL3_DIR)/obj/num_cmul_3
+
+$(CMUL3_DIR)/iqa.sv: rtl/iqa.sv
+	@mkdir -p $(CMUL3_DIR)
+	sed -E 's/^( *parameter int NUM_CMUL *= *)2\b/\13/' $< > $@.tmp
+	@test "$$(diff $< $@.tmp | grep -c '^>')" = 1 || { echo "check-num-cmul-3: no single NUM_CMUL = 2 in $<"; exit 1; }
+	mv $@.tmp $@
+
+$(CMUL3_BIN): $(CMUL3_DIR)/iqa.sv $(CHECK_RTL) tb/checks/iqa_models.v tb/iqa_tb.sv tb/iqa_tb_ahb.sv
+	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
+	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 -j $(CHECK_JOBS) \
+	  --Mdir $(CMUL3_DIR)/obj --top-module iqa_tb -o num_cmul_3 \
+	  tb/checks/iqa_models.v $(CMUL3_DIR)/iqa.sv $(filter-out rtl/iqa.sv,$(CHECK_RTL)) tb/iqa_tb_ahb.sv tb/iqa_tb.sv \
+	  > $(CMUL3_DIR)/build.log 2>&1 || { tail -20 $(CMUL3_DIR)/build.log; exit 1; }
+
+check-num-cmul-3: $(CMUL3_BIN)
+	$(call bench_runs,check-num-cmul-3,$(CMUL3_BIN),$(addsuffix $(comma)num_cmul=3,$(CMUL3_RUNS)),$(CMUL3_DIR))
diff -ruN a/tb/iqa_tb.sv b/tb/iqa_tb.sv
--- a/tb/iqa_tb.sv
+++ b/tb/iqa_tb.sv
@@ -13,20 +13,30 @@
   localparam int  RESET_STAGES  = 3;
   localparam int  LOCK_ERR      = 8;
   localparam int  UNLOCK_ERR    = 14;
-  // Engine bound at NUM_CMUL = 2
-  localparam int  T_MAX         = 12288;
   localparam int  DUE_0         = 32;
-  localparam int  DUE_1         = DUE_0 + T_MAX + 2240;
   localparam int  TRANSFORM_BUDGET = 37800;
-
-  // Transform time at NUM_CMUL = 2: six stages of 1,024 words, three twiddle
-  // products a butterfly in stages 0 to 4, and a load pass of 4,096 samples
-  // derotated two a cycle. The margins cover the pipeline drain between
-  // stages, the correlator's multiplier slots and the RB tail.
-  localparam int  STAGE_CYCLES  = 5 * 1024 * 3 / 2 + 1024;
   localparam int  DRAIN_MARGIN  = 200;
-  localparam int  LOAD_CYCLES   = 4096 / 2;
   localparam int  LOAD_MARGIN   = 400;
+
+  // Engine bound and transform time for the multiplier count the RTL was
+  // built with, 2 unless +num_cmul says otherwise: six stages of 1,024 words,
+  // three twiddle products a butterfly in stages 0 to 4, and a load pass of
+  // 4,096 samples derotated NUM_CMUL a cycle. The margins cover the pipeline
+  // drain between stages, the correlator's multiplier slots and the RB tail.
+  int num_cmul = 2;
+  int t_max = 12288;
+  int due_1 = DUE_0 + 12288 + 2240;
+  int stage_cycles = 5 * 1024 * 3 / 2 + 1024;
+  int load_cycles = 4096 / 2;
+
+  function automatic void set_engine_size();
+    void'($value$plusargs("num_cmul=%d", num_cmul));
+    t_max = num_cmul >= 3 ? 8192 : 12288;
+    due_1 = DUE_0 + t_max + 2240;
+    stage_cycles = 5 * 1024 * 3 / num_cmul + 1024;
+    load_cycles = (4096 + num_cmul - 1) / num_cmul;
+  endfunction
+
   localparam logic [63:0] ABORT_BEAT = 64'h8000_0000_0000_0000;
 
   // Fabric registers
@@ -90,8 +100,12 @@
     forever #(SAMPLE_PERIOD / 2.0) clk_sample = ~clk_sample;
   end
 
+  // The fabric clock's phase decides whether the fabric sees pulses shorter than its period
+  real fabric_phase = 2.53;
+
   initial begin
-    #2.53;
+    void'($value$plusargs("fabric_phase_ns=%f", fabric_phase));
+    #(fabric_phase);
     forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
   end
 
@@ -167,6 +181,10 @@
   wire sample_in_reset = sample_sync[RESET_STAGES-1];
   wire fabric_in_reset = fabric_sync[RESET_STAGES-1];
 
+  // The core's own reset, copied here by tb/checks/core_reset_watch.sv where that is bound
+  bit core_reset_watched;
+  bit core_reset_level;
+
   iqa_tb_ahb ahb (
     .clk       (clk_fabric),
     .in_reset  (fabric_in_reset),
@@ -508,8 +526,10 @@
         core_resets_seen = core_resets;
       end
 
-      // core_reset_start is set at the falling core edge after the reset takes effect, so wait for it
-      if (core_in_reset && core_in_reset_last && s_smp_tready && $realtime - core_reset_start > 6 * SAMPLE_PERIOD)
+      // Without the core's own reset the bench cannot tell when that reset takes effect, so it
+      // gives the sample side six periods from the third core edge to close the port
+      if (!core_reset_watched && core_in_reset && core_in_reset_last && s_smp_tready &&
+          $realtime - core_reset_start > 6 * SAMPLE_PERIOD)
         fail("s_smp_tready high while the core reset is in effect");
 
       if (sample_in_reset_last && !sample_in_reset)
@@ -561,6 +581,40 @@
     end
   end
 
+  // Beats taken since the core's own reset last took effect, and beats taken while it was in effect
+  int core_reset_starts = 0;
+  int taken_life [2] = '{0, 0};
+  int life_reset = 0;
+  int taken_in_reset = 0;
+  int reported_reset = 0;
+
+  always @(posedge core_reset_level) core_reset_starts++;
+
+  // Judge each transfer at the rising edge that takes it, with the values the port's flops see there
+  always @(posedge clk_sample) begin
+    if (core_reset_starts != life_reset) begin
+      life_reset = core_reset_starts;
+      taken_life = '{0, 0};
+    end
+    if (live && s_smp_tvalid === 1'b1 && s_smp_tready === 1'b1) begin
+      taken_life[s_smp_tuser[0]]++;
+      if (core_reset_level) begin
+        taken_in_reset++;
+        if (reported_reset != core_reset_starts)
+          fail($sformatf("beat of stream %0d taken while the core reset is in effect", s_smp_tuser[0]));
+        reported_reset = core_reset_starts;
+      end
+    end
+  end
+
+  // A core reset shorter than a sample period still needs the port closed. Each reset is reported once.
+  always @(negedge clk_core) begin
+    if (live && core_reset_level && s_smp_tready === 1'b1 && reported_reset != core_reset_starts) begin
+      fail("s_smp_tready high in a core cycle in which the core reset is in effect");
+      reported_reset = core_reset_starts;
+    end
+  end
+
   function automatic bit drive_done();
     return stim_pos >= stim_stop && !offer_pending;
   endfunction
@@ -1191,7 +1245,7 @@
   function automatic realtime later_due(int s, longint e, realtime latest);
     realtime due;
     if (e < 0 || e >= accept_time[s].size()) return latest;
-    due = accept_time[s][e] + ((s == 0 ? DUE_0 : DUE_1) + 300) * core_period;
+    due = accept_time[s][e] + ((s == 0 ? DUE_0 : due_1) + 300) * core_period;
     return due > latest ? due : latest;
   endfunction
 
@@ -1219,13 +1273,13 @@
 
   // Both counters hold the last finished transform of an ACC_EN = 1 configuration
   function automatic void check_cycles(int s, int xform, int bfly, string when);
-    if (bfly != 0 && (bfly < STAGE_CYCLES || bfly > STAGE_CYCLES + DRAIN_MARGIN))
+    if (bfly != 0 && (bfly < stage_cycles || bfly > stage_cycles + DRAIN_MARGIN))
       fail($sformatf("BFLY_CYCLES of stream %0d is %0d %s, expected %0d to %0d", s, bfly, when,
-                     STAGE_CYCLES, STAGE_CYCLES + DRAIN_MARGIN));
+                     stage_cycles, stage_cycles + DRAIN_MARGIN));
     if (xform != 0 && bfly != 0 &&
-        (xform - bfly < LOAD_CYCLES || xform - bfly > LOAD_CYCLES + LOAD_MARGIN || xform > T_MAX))
+        (xform - bfly < load_cycles || xform - bfly > load_cycles + LOAD_MARGIN || xform > t_max))
       fail($sformatf("XFORM_CYCLES of stream %0d is %0d with BFLY_CYCLES %0d %s, expected the load pass of %0d to %0d cycles more, at most %0d",
-                     s, xform, bfly, when, LOAD_CYCLES, LOAD_CYCLES + LOAD_MARGIN, T_MAX));
+                     s, xform, bfly, when, load_cycles, load_cycles + LOAD_MARGIN, t_max));
   endfunction
 
   bit cycle_reader_stop = 0;
@@ -1312,8 +1366,8 @@
       reg_read(stream_reg(s, BFLY_CYCLES), value);
       butterfly_cycles[s] = value;
       if (xforms > 0) begin
-        if (transform_cycles[s] == 0 || transform_cycles[s] > T_MAX)
-          fail($sformatf("XFORM_CYCLES of stream %0d is %0d, expected 1 to %0d", s, transform_cycles[s], T_MAX));
+        if (transform_cycles[s] == 0 || transform_cycles[s] > t_max)
+          fail($sformatf("XFORM_CYCLES of stream %0d is %0d, expected 1 to %0d", s, transform_cycles[s], t_max));
         if (butterfly_cycles[s] == 0 || butterfly_cycles[s] > transform_cycles[s])
           fail($sformatf("BFLY_CYCLES of stream %0d is %0d with XFORM_CYCLES %0d", s, butterfly_cycles[s], transform_cycles[s]));
         check_cycles(s, transform_cycles[s], butterfly_cycles[s], "at the end");
@@ -2917,6 +2971,225 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Core resets with both streams streaming
+  //--------------------------------------------------------------------------
+
+  localparam int      LONG_RESET  = 40;
+  localparam realtime RESET_GAP   = 2000.0;
+  localparam realtime PORT_LIMIT  = 2000.0;
+  localparam realtime INDEX_LIMIT = 5000.0;
+  localparam int      ENDING_RESETS = 16;
+
+  int stream_resets = 0;
+
+  // Pull the chosen reset ports low together for a number of core cycles
+  task automatic pulse_resets(input int cycles, input bit sample, input bit fabric);
+    @(negedge clk_core);
+    rst_core_n = 0;
+    if (sample) rst_sample_n = 0;
+    if (fabric) rst_fabric_n = 0;
+    repeat (cycles) @(negedge clk_core);
+    rst_core_n = 1;
+    rst_sample_n = 1;
+    rst_fabric_n = 1;
+  endtask
+
+  // Reset the sample domain alone for eight cycles, returning as the reset ends
+  task automatic sample_reset_alone();
+    @(negedge clk_sample);
+    rst_sample_n = 0;
+    repeat (8) @(negedge clk_sample);
+    rst_sample_n = 1;
+    @(negedge sample_in_reset);
+  endtask
+
+  // Reset the core with a beat offered in every sample cycle, then expect every
+  // beat taken since the reset took effect to have an index. The stimulus is
+  // paused only for the count, once the core is ready again.
+  task automatic reset_while_streaming(input int cycles, input bit sample, input bit fabric, input string what,
+                                       input realtime after_sample_reset = -1.0);
+    int          starts = core_reset_starts;
+    int          ends_before = flush_ends;
+    int          earlier = taken_in_reset;
+    logic [31:0] count [2];
+    realtime     start;
+
+    stim_pause = 0;
+    #(RESET_GAP);
+
+    // Start from the end of a sample reset alone, if asked
+    if (after_sample_reset >= 0) begin
+      sample_reset_alone();
+      #(after_sample_reset);
+      ends_before = flush_ends;
+    end
+    pulse_resets(cycles, sample, fabric);
+    stream_resets++;
+
+    // Wait for the reset to end and the port to open again
+    start = $realtime;
+    while ((core_reset_starts == starts || core_reset_level || core_in_reset || sample_in_reset || fabric_in_reset ||
+            flush_ends == ends_before)
+           && $realtime - start < PORT_LIMIT)
+      @(negedge clk_sample);
+    if (core_reset_starts == starts) fail($sformatf("%s: the core reset never took effect", what));
+    if (flush_ends == ends_before) fail($sformatf("%s: s_smp_tready not back within %0.1f us", what, PORT_LIMIT / 1000.0));
+    wait_core_ready(60_000.0);
+
+    // Let the FIFOs empty, then compare the write counters with the beats taken
+    stim_pause = 1;
+    while (offer_pending) @(negedge clk_sample);
+    start = $realtime;
+    do begin
+      for (int s = 0; s < 2; s++) reg_read(stream_reg(s, SAMPLES), count[s]);
+    end while ((count[0] != taken_life[0] || count[1] != taken_life[1]) && $realtime - start < INDEX_LIMIT);
+    if (count[0] != taken_life[0] || count[1] != taken_life[1])
+      fail($sformatf("%s: %0d/%0d beats taken since the core reset took effect, SAMPLES is %0d/%0d", what,
+                     taken_life[0], taken_life[1], count[0], count[1]));
+    else
+      note($sformatf("%s: SAMPLES %0d/%0d, as many as the beats taken since the reset took effect", what,
+                     count[0], count[1]));
+    expect_overflow(2'b00, {"after the ", what});
+    if (taken_in_reset != earlier) note($sformatf("%s: %0d beats taken during the reset", what, taken_in_reset - earlier));
+  endtask
+
+  task automatic run_reset_stream();
+    realtime start;
+    realtime reopen;
+
+    if (!core_reset_watched) begin
+      fail("the reset_stream run needs the core's own reset from tb/checks/core_reset_watch.sv");
+      return;
+    end
+    records_loose = 1;
+    drop_allowed = 1;
+    irq_lock_checkable = 0;
+    stim_stop = stim.size();
+
+    for (int k = 1; k <= 5; k++)
+      reset_while_streaming(LONG_RESET, 0, 0, $sformatf("core reset %0d of %0d cycles", k, LONG_RESET));
+    reset_while_streaming(1, 0, 0, "core reset of one cycle");
+    reset_while_streaming(2, 0, 0, "core reset of two cycles");
+    reset_while_streaming(LONG_RESET, 1, 0, "core and sample resets together");
+    reset_while_streaming(LONG_RESET, 0, 1, "core and fabric resets together");
+    reset_while_streaming(LONG_RESET, 1, 1, "all three resets together");
+
+    // Time the port's opening after a sample reset alone
+    stim_pause = 0;
+    #(RESET_GAP);
+    sample_reset_alone();
+    start = $realtime;
+    while (s_smp_tready !== 1'b1 && $realtime - start < PORT_LIMIT) @(posedge clk_sample) #(0.01);
+    if (s_smp_tready !== 1'b1) begin
+      fail($sformatf("s_smp_tready not back within %0.1f us of a sample reset", PORT_LIMIT / 1000.0));
+      return;
+    end
+    reopen = $realtime - start;
+    note($sformatf("s_smp_tready back %0.3f ns after a sample reset ends", reopen));
+
+    // Assert all three resets while that flush exchange ends, from seven core cycles before the port opens
+    for (int k = 0; k < ENDING_RESETS; k++) begin
+      realtime after = reopen - 7.0 * core_period + k * core_period / 2.0;
+      reset_while_streaming(LONG_RESET, 1, 1, $sformatf("all three resets %0.3f ns after a sample reset", after), after);
+    end
+
+    if (flush_ends < stream_resets + 1) fail($sformatf("s_smp_tready came back %0d times after %0d resets", flush_ends - 1, stream_resets));
+    note($sformatf("%0d resets with the port streaming, %0d beats taken while the core reset was in effect",
+                   stream_resets, taken_in_reset));
+  endtask
+
+  //--------------------------------------------------------------------------
+  // Record drops of both streams a beat apart
+  //--------------------------------------------------------------------------
+
+  localparam realtime DROP_START  = 12_000.0;
+  localparam realtime DROP_SETTLE = 2000.0;
+  localparam int      RECORD_SLOTS = 4;
+  localparam int      CLOSE_PAIRS  = 6;
+
+  // Hold the record port from the start, so that once four records wait every
+  // record is dropped, and check REC_DROP after each symbol's pair of drops
+  task automatic run_rec_drop();
+    logic [31:0] count;
+    logic [31:0] pending;
+    logic [31:0] last_count = 0;
+    int          pairs = rec_lines[0].size() < rec_lines[1].size() ? rec_lines[0].size() : rec_lines[1].size();
+    int          dropped_pairs = 0;
+    int          close_pairs = 0;
+    int          misses = 0;
+    longint      last_close;
+
+    if (pairs <= RECORD_SLOTS / 2) begin
+      fail($sformatf("the case has %0d records a stream, too few to fill the record FIFO", pairs));
+      return;
+    end
+    last_close = longint'(rec_lines[0][pairs - 1][63:32]) + 127;
+    if (longint'(rec_lines[1][pairs - 1][63:32]) + 127 > last_close) last_close = longint'(rec_lines[1][pairs - 1][63:32]) + 127;
+
+    // Start the stimulus at a fixed time, so that the drops fall on the same core edges whatever the fabric phase
+    if ($realtime > DROP_START) fail($sformatf("bring-up ended at %0.3f us, after the stimulus should start", $realtime / 1000.0));
+    else #(DROP_START - $realtime);
+    drop_allowed = 1;
+    irq_lock_checkable = 0;
+    rec_hold = 1;
+    stim_stop = lines_for_count(last_close + 8);
+    note($sformatf("record port held, %0d record pairs, fabric clock phase %0.3f ns", pairs, fabric_phase));
+
+    for (int i = 0; i < pairs; i++) begin
+      longint close [2];
+      int      want;
+      realtime apart;
+
+      for (int s = 0; s < 2; s++) close[s] = longint'(rec_lines[s][i][63:32]) + 127;
+      while ((accepted[0] <= close[0] || accepted[1] <= close[1]) && !drive_done()) #(100.0);
+      if (accepted[0] <= close[0] || accepted[1] <= close[1]) begin
+        fail($sformatf("the stimulus ended before record pair %0d closed", i));
+        break;
+      end
+      #(DROP_SETTLE);
+
+      apart = accept_time[1][close[1]] - accept_time[0][close[0]];
+      if (apart < 0) apart = -apart;
+      want = 2 * (i + 1) > RECORD_SLOTS ? 2 * (i + 1) - RECORD_SLOTS : 0;
+      reg_read(REG_REC_DROPPED, count);
+      reg_read(REG_IRQ_STATUS, pending);
+      if (count != want) fail($sformatf("REC_DROPPED is %0d after record pair %0d, expected %0d", count, i, want));
+
+      if (count == last_count) begin
+        if (pending[8]) fail($sformatf("IRQ_STATUS.REC_DROP set after record pair %0d with no drop", i));
+      end else begin
+        dropped_pairs++;
+        if (apart < 2.0 * SAMPLE_PERIOD) close_pairs++;
+        if (!pending[8]) begin
+          misses++;
+          fail($sformatf("IRQ_STATUS.REC_DROP not set after drops %0d to %0d (windows closed %0.3f ns apart at the port)",
+                         last_count + 1, count, apart));
+        end
+        reg_write(REG_IRQ_STATUS, 32'h0000_0100);
+        reg_read(REG_IRQ_STATUS, pending);
+        if (pending[8]) fail("IRQ_STATUS.REC_DROP still set after writing 1 to it");
+        note($sformatf("record pair %0d: REC_DROPPED %0d, windows closed %0.3f ns apart", i, count, apart));
+      end
+      last_count = count;
+    end
+
+    // Guard the case: most pairs must close a beat apart
+    if (close_pairs < CLOSE_PAIRS)
+      fail($sformatf("only %0d dropped pairs closed a beat apart, %0d needed", close_pairs, CLOSE_PAIRS));
+    note($sformatf("REC_DROP checked after %0d pairs of drops, %0d of them a beat apart, %0d missed",
+                   dropped_pairs, close_pairs, misses));
+
+    // Let the kept records go: the four oldest
+    rec_hold = 0;
+    #(DROP_SETTLE);
+    for (int s = 0; s < 2; s++)
+      if (history[s].size() != RECORD_SLOTS / 2)
+        fail($sformatf("stream %0d delivered %0d records after the hold, expected %0d", s, history[s].size(), RECORD_SLOTS / 2));
+    if (dropped[0] + dropped[1] != 0)
+      fail($sformatf("the records kept skipped %0d older ones", dropped[0] + dropped[1]));
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main sequence
   //--------------------------------------------------------------------------
 
@@ -2928,7 +3201,8 @@
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("cases=%s", case_root));
     case_dir = {case_root, "/", case_name};
-    $display("run: test %s, case %s, clk_core %0.4f ns", test_name, case_name, core_period);
+    set_engine_size();
+    $display("run: test %s, case %s, clk_core %0.4f ns, NUM_CMUL %0d", test_name, case_name, core_period, num_cmul);
 
     need_sym2 = test_name == "window_change";
     need_true = test_name == "detect";
@@ -2960,6 +3234,8 @@
       "reset_core":    run_reset_core();
       "reset_sample":  run_reset_sample();
       "reset_fabric":  run_reset_fabric();
+      "reset_stream":  run_reset_stream();
+      "rec_drop":      run_rec_drop();
       "window_change": run_window_change();
       "protocol":      run_protocol();
       default:         fail($sformatf("unknown test %s", test_name));
