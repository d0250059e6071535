diff -ruN a/rtl/iqa.sv b/rtl/iqa.sv
--- a/rtl/iqa.sv
+++ b/rtl/iqa.sv
@@ -45,21 +45,28 @@
   // Reset synchronizers
   logic rst_core;
   logic rst_core_next;
+  logic rst_core_sync;
   logic rst_sample;
   logic rst_sample_next;
   logic rst_fabric;
   logic rst_fabric_next;
 
-  iqa_reset_sync u_reset_core (
+  // Take the core reset request from the second stage, and the reset itself
+  // from the hold below
+  iqa_reset_sync #(
+    .HELD (1'b1)
+  ) u_reset_core (
     .clk      (clk_core),
     .arst_n   (rst_core_n),
+    .take     (rst_core_next),
     .rst      (rst_core),
-    .rst_next (rst_core_next)
+    .rst_next (rst_core_sync)
   );
 
   iqa_reset_sync u_reset_sample (
     .clk      (clk_sample),
     .arst_n   (rst_sample_n),
+    .take     (1'b0),
     .rst      (rst_sample),
     .rst_next (rst_sample_next)
   );
@@ -67,6 +74,7 @@
   iqa_reset_sync u_reset_fabric (
     .clk      (clk_fabric),
     .arst_n   (rst_fabric_n),
+    .take     (1'b0),
     .rst      (rst_fabric),
     .rst_next (rst_fabric_next)
   );
@@ -97,6 +105,25 @@
   assign rst_core_all   = rst_core & ~|other_reset_n_core;
   assign rst_fabric_all = rst_fabric & ~|other_reset_n_fabric;
 
+  // Hold the core reset until the sample port is closed
+  // The FIFOs raise their flush requests on the reset request, and the reset
+  // takes effect once both write sides have answered, which they do as
+  // s_smp_tready falls. A shorter request is held and gives one cycle of
+  // reset. At power-up the FIFOs start their exchange from the request,
+  // because the hold waits on it.
+  logic       rst_core_pending;
+  logic       rst_core_request;
+  logic       rst_core_request_all;
+  logic [1:0] fifo_rd_closed;
+
+  assign rst_core_request     = rst_core_sync | rst_core_pending;
+  assign rst_core_request_all = rst_core_sync & ~|other_reset_n_core;
+  assign rst_core_next        = rst_core_request & (&fifo_rd_closed);
+
+  always_ff @(posedge clk_core) begin
+    rst_core_pending <= rst_core_request & ~rst_core_next;
+  end
+
   // Sample port and FIFOs
   logic [1:0]  fifo_wr_en;
   logic [33:0] fifo_wr_data;
@@ -125,35 +152,37 @@
   );
 
   iqa_async_fifo u_fifo_0 (
-    .wclk     (clk_sample),
-    .wrst     (rst_sample),
-    .wr_en    (fifo_wr_en[0]),
-    .wr_data  (fifo_wr_data),
-    .wr_full  (fifo_wr_full[0]),
-    .wr_ready (fifo_wr_ready[0]),
-    .rclk     (clk_core),
-    .rrst     (rst_core),
-    .rrst_all (rst_core_all),
-    .rd_pop   (fifo_rd_pop[0]),
-    .rd_data  (fifo_rd_data[0]),
-    .rd_valid (fifo_rd_valid[0]),
-    .rd_flush (fifo_rd_flush[0])
+    .wclk      (clk_sample),
+    .wrst      (rst_sample),
+    .wr_en     (fifo_wr_en[0]),
+    .wr_data   (fifo_wr_data),
+    .wr_full   (fifo_wr_full[0]),
+    .wr_ready  (fifo_wr_ready[0]),
+    .rclk      (clk_core),
+    .rrst      (rst_core_request),
+    .rrst_all  (rst_core_request_all),
+    .rd_pop    (fifo_rd_pop[0]),
+    .rd_data   (fifo_rd_data[0]),
+    .rd_valid  (fifo_rd_valid[0]),
+    .rd_flush  (fifo_rd_flush[0]),
+    .rd_closed (fifo_rd_closed[0])
   );
 
   iqa_async_fifo u_fifo_1 (
-    .wclk     (clk_sample),
-    .wrst     (rst_sample),
-    .wr_en    (fifo_wr_en[1]),
-    .wr_data  (fifo_wr_data),
-    .wr_full  (fifo_wr_full[1]),
-    .wr_ready (fifo_wr_ready[1]),
-    .rclk     (clk_core),
-    .rrst     (rst_core),
-    .rrst_all (rst_core_all),
-    .rd_pop   (fifo_rd_pop[1]),
-    .rd_data  (fifo_rd_data[1]),
-    .rd_valid (fifo_rd_valid[1]),
-    .rd_flush (fifo_rd_flush[1])
+    .wclk      (clk_sample),
+    .wrst      (rst_sample),
+    .wr_en     (fifo_wr_en[1]),
+    .wr_data   (fifo_wr_data),
+    .wr_full   (fifo_wr_full[1]),
+    .wr_ready  (fifo_wr_ready[1]),
+    .rclk      (clk_core),
+    .rrst      (rst_core_request),
+    .rrst_all  (rst_core_request_all),
+    .rd_pop    (fifo_rd_pop[1]),
+    .rd_data   (fifo_rd_data[1]),
+    .rd_valid  (fifo_rd_valid[1]),
+    .rd_flush  (fifo_rd_flush[1]),
+    .rd_closed (fifo_rd_closed[1])
   );
 
   // Core copy of the configuration
@@ -269,8 +298,10 @@
   logic [1:0]  used_sgl_err;
   logic [1:0]  used_dbl_err;
 
-  assign restart[0] = fifo_rd_flush[0] | cfg_apply;
-  assign restart[1] = fifo_rd_flush[1] | cfg_apply;
+  // Keep the loops running while a core reset waits for the port
+  // A restart would drop a lock and flip its toggle just before the reset, which must set no IRQ_STATUS bit.
+  assign restart[0] = (fifo_rd_flush[0] & ~rst_core_request) | cfg_apply;
+  assign restart[1] = (fifo_rd_flush[1] & ~rst_core_request) | cfg_apply;
 
   iqa_corr u_corr_0 (
     .clk           (clk_core),
@@ -371,7 +402,7 @@
   logic [31:0]  stat_ecc_det  [2];
   logic [15:0]  stat_freq     [2];
   logic [31:0]  stat_last_end [2];
-  logic [1:0]   lock_toggle;
+  logic [3:0]   lock_toggle;
   logic [1:0]   ecc_toggle;
   logic [1:0]   skip_toggle;
 
@@ -420,7 +451,7 @@
     .stat_ecc_det  (stat_ecc_det[0]),
     .stat_freq     (stat_freq[0]),
     .stat_last_end (stat_last_end[0]),
-    .lock_toggle   (lock_toggle[0]),
+    .lock_toggle   (lock_toggle[1:0]),
     .ecc_toggle    (ecc_toggle[0]),
     .skip_toggle   (skip_toggle[0])
   );
@@ -470,7 +501,7 @@
     .stat_ecc_det  (stat_ecc_det[1]),
     .stat_freq     (stat_freq[1]),
     .stat_last_end (stat_last_end[1]),
-    .lock_toggle   (lock_toggle[1]),
+    .lock_toggle   (lock_toggle[3:2]),
     .ecc_toggle    (ecc_toggle[1]),
     .skip_toggle   (skip_toggle[1])
   );
@@ -558,7 +589,7 @@
 
   // Record formatter
   logic [31:0] stat_rec_dropped;
-  logic        drop_toggle;
+  logic [1:0]  drop_toggle;
 
   iqa_rec u_rec (
     .clk          (clk_core),
@@ -577,9 +608,11 @@
   );
 
   // Core side of the bridge
+  // Ready falls on a core reset request, so that core reads end with ERROR
+  // from then on although the reset waits for the sample port.
   logic        core_ready;
 
-  assign core_ready = twiddle_done & ~acc_clear_busy;
+  assign core_ready = twiddle_done & ~acc_clear_busy & ~rst_core_request;
 
   // Host side
   iqa_host u_host (
diff -ruN a/rtl/iqa_ahb.sv b/rtl/iqa_ahb.sv
--- a/rtl/iqa_ahb.sv
+++ b/rtl/iqa_ahb.sv
@@ -24,11 +24,11 @@
   input  logic [1:0]   lock,
   input  logic [1:0]   track,
   input  logic         busy,
-  input  logic [1:0]   lock_toggle,
+  input  logic [3:0]   lock_toggle,
   input  logic [1:0]   ovf_toggle,
   input  logic [1:0]   ecc_toggle,
   input  logic [1:0]   skip_toggle,
-  input  logic         drop_toggle,
+  input  logic [1:0]   drop_toggle,
   input  logic         clear_toggle,
 
   // Bridge
@@ -63,10 +63,11 @@
   localparam logic [3:0] INDEX_ECC_INJ_INDEX = 4'hF;
 
   // Synchronize status levels and event toggles
-  logic [5:0] status_sync;
-  logic [9:0] event_sync;
-  logic [9:0] event_last;
-  logic [9:0] events;
+  logic [5:0]  status_sync;
+  logic [12:0] event_sync;
+  logic [12:0] event_last;
+  logic [12:0] event_edges;
+  logic [9:0]  events;
 
   iqa_sync #(
     .WIDTH (6)
@@ -77,7 +78,7 @@
   );
 
   iqa_sync #(
-    .WIDTH (10)
+    .WIDTH (13)
   ) u_event_sync (
     .clk (clk),
     .d   ({clear_toggle, drop_toggle, skip_toggle, ecc_toggle, ovf_toggle, lock_toggle}),
@@ -89,9 +90,12 @@
     event_last <= event_sync;
   end
 
-  assign events            = event_sync ^ event_last;
+  assign event_edges       = event_sync ^ event_last;
   assign fabric_core_ready = status_sync[0];
 
+  // Merge each stream's lock gains and losses, and both streams' drops, into their IRQ_STATUS bits
+  assign events = {event_edges[12], |event_edges[11:10], event_edges[9:4], |event_edges[3:2], |event_edges[1:0]};
+
   // Decode the address phase
   logic select;
   logic legal;
diff -ruN a/rtl/iqa_async_fifo.sv b/rtl/iqa_async_fifo.sv
--- a/rtl/iqa_async_fifo.sv
+++ b/rtl/iqa_async_fifo.sv
@@ -17,11 +17,19 @@
   input  logic             rd_pop,
   output logic [WIDTH-1:0] rd_data,
   output logic             rd_valid,
-  output logic             rd_flush
+  output logic             rd_flush,
+  output logic             rd_closed
 );
 
   localparam int DEPTH = 2 ** ADDR_BITS;
 
+  // Read cycles for which an acknowledge is doubted after all three resets come or go
+  // An exchange that was ending when the request was forced high can still
+  // drop its acknowledge. That fall reaches this side within 4 write and 3
+  // read cycles (19.1 ns at 245.76 MHz and 1.06 GHz), and 24 read cycles
+  // cover it with 2.6 ns to spare.
+  localparam int ALL_SETTLE = 24;
+
   // Write side state
   logic [WIDTH-1:0]   memory [DEPTH];
   logic [ADDR_BITS:0] wr_binary;
@@ -43,6 +51,9 @@
   logic               rd_pending;
   logic               rd_start;
   logic               rd_clear;
+  logic [ALL_SETTLE-1:0] rd_all_history;
+  logic               rd_all_steady;
+  logic               rd_closed_last;
   logic [ADDR_BITS:0] wr_gray_sync;
   logic               wr_request_sync;
   logic               wr_acknowledge_sync;
@@ -123,6 +134,21 @@
   // Start an exchange on a core reset or a write-side request
   assign rd_start = rrst | rd_pending | wr_request_sync;
 
+  // Report the write side closed while it answers this side's request
+  // Its acknowledge rises at the edge at which wr_open and the registered
+  // tready fall, so no beat enters from the time it is seen here until the
+  // request is dropped. The core takes its reset only in that time.
+  // Once reported, the answer holds until the request or acknowledge falls.
+  assign rd_all_steady = &rd_all_history | ~|rd_all_history;
+  assign rd_closed     = rd_request & wr_acknowledge_sync & (rd_all_steady | rd_closed_last);
+
+  // Track how long all three resets have been requested, or not
+  // A shift register rather than a counter, so that it becomes known from power-up without a reset.
+  always_ff @(posedge rclk) begin
+    rd_all_history <= {rd_all_history[ALL_SETTLE-2:0], rrst_all};
+    rd_closed_last <= rd_closed;
+  end
+
   // Clear the read pointer only once the write side has stopped looking at it
   assign rd_clear = wr_acknowledge_sync & (rd_request | rd_release);
 
diff -ruN a/rtl/iqa_clock_gate.sv b/rtl/iqa_clock_gate.sv
--- a/rtl/iqa_clock_gate.sv
+++ b/rtl/iqa_clock_gate.sv
@@ -11,8 +11,8 @@
   // Register the core reset beside the gate
   // The gate's clock pin leads its flops by the depth of its gated tree, too
   // early for the core reset net that reaches every flop. A flop of its own,
-  // loaded from the synchronizer's second stage, is high in exactly the
-  // cycles of the core reset. Each gate keeps its own copy in synthesis.
+  // loaded from the look-ahead reset, is high in exactly the cycles of the
+  // core reset. Each gate keeps its own copy in synthesis.
   logic rst;
 
   (* keep *)
diff -ruN a/rtl/iqa_fft.sv b/rtl/iqa_fft.sv
--- a/rtl/iqa_fft.sv
+++ b/rtl/iqa_fft.sv
@@ -45,6 +45,11 @@
   localparam int Phases = 12 / NUM_CMUL;
   localparam int Slots  = NUM_CMUL + 3;
 
+  // A group's write normally follows its read by 8 + Phases cycles. When
+  // Phases divides 8 (NUM_CMUL = 3) that lands on a later group's read, so
+  // the write waits one more cycle.
+  localparam bit LateWrite = (8 % Phases) == 0;
+
   typedef enum logic [1:0] {
     PassIdle,
     PassLoad,
@@ -461,17 +466,22 @@
     end
   end
 
-  // A group is written 8 + Phases cycles after its read, never a multiple
-  // of Phases, so no bank is read and written in the same cycle. The write
-  // is requested as its last leg enters the collection, which then serves
-  // as the banks' write data register.
+  // Write each group back between two reads
+  // The write is requested as the group's last leg enters the collection,
+  // which then serves as the banks' write data register. A late write is
+  // requested a cycle after that, 9 + Phases cycles after the read, so no
+  // bank is read and written in the same cycle at either size.
   always_ff @(posedge clk) begin
     if (rst) begin
       issue_valid <= '0;
       write_now   <= 1'b0;
     end else begin
       issue_valid <= {issue_valid[7:0], issuing};
-      write_now   <= issue_valid[7] && issue_phase[7] == 3'(Phases - 1);
+      if (LateWrite) begin
+        write_now <= issue_valid[8] && issue_phase[8] == 3'(Phases - 1);
+      end else begin
+        write_now <= issue_valid[7] && issue_phase[7] == 3'(Phases - 1);
+      end
     end
   end
 
@@ -569,9 +579,34 @@
   assign word_index = (pass == PassLast) ? {position[1:0], position[3:2], position[5:4], position[7:6], position[9:8]}
                                          : load_word;
 
-  always_comb begin
-    for (int b = 0; b < 4; b++) begin
-      group_data[b] = {collection[b][3], collection[b][2], collection[b][1], collection[b][0]};
+  // Hold lane 0 of each bank for a late write
+  // The next group's first phase refills lane 0 in the cycle of a late
+  // write request, before the macro takes the data, so lane 0 is copied
+  // into a register of its own bank as the request is made. A loaded word
+  // goes into the copy too, since the copy then drives the macro's lane 0.
+  if (LateWrite) begin : g_late_write
+    logic [31:0] held_lane [4];
+
+    always_ff @(posedge datapath_clk) begin
+      for (int b = 0; b < 4; b++) begin
+        if (word_ready) begin
+          held_lane[b] <= merged[0];
+        end else if (write_now) begin
+          held_lane[b] <= collection[b][0];
+        end
+      end
+    end
+
+    always_comb begin
+      for (int b = 0; b < 4; b++) begin
+        group_data[b] = {collection[b][3], collection[b][2], collection[b][1], held_lane[b]};
+      end
+    end
+  end else begin : g_write
+    always_comb begin
+      for (int b = 0; b < 4; b++) begin
+        group_data[b] = {collection[b][3], collection[b][2], collection[b][1], collection[b][0]};
+      end
     end
   end
 
diff -ruN a/rtl/iqa_host.sv b/rtl/iqa_host.sv
--- a/rtl/iqa_host.sv
+++ b/rtl/iqa_host.sv
@@ -55,10 +55,10 @@
   input  logic [31:0] samples           [2],
   input  logic [31:0] stat_rec_dropped,
 
-  input  logic [1:0]  lock_toggle,
+  input  logic [3:0]  lock_toggle,
   input  logic [1:0]  ecc_toggle,
   input  logic [1:0]  skip_toggle,
-  input  logic        drop_toggle,
+  input  logic [1:0]  drop_toggle,
   input  logic        clear_toggle,
   input  logic [1:0]  ovf_toggle
 );
diff -ruN a/rtl/iqa_loop.sv b/rtl/iqa_loop.sv
--- a/rtl/iqa_loop.sv
+++ b/rtl/iqa_loop.sv
@@ -45,7 +45,7 @@
   output logic [31:0]  stat_ecc_det,
   output logic [15:0]  stat_freq,
   output logic [31:0]  stat_last_end,
-  output logic         lock_toggle,
+  output logic [1:0]   lock_toggle,
   output logic         ecc_toggle,
   output logic         skip_toggle
 );
@@ -241,13 +241,17 @@
     end
   end
 
-  // The lock toggle holds through a core reset, so that the reset gives the
-  // fabric no edge. Only the overlap of all three resets clears it.
+  // Flip bit 0 of the lock toggle on a gain and bit 1 on a loss
+  // A restart can take away a lock in the cycle after it was gained, and two
+  // flips of one toggle that close cancel before the fabric samples them.
+  // Gains and losses alone are each a symbol apart. The toggle holds through
+  // a core reset, so that the reset gives the fabric no edge, and only the
+  // overlap of all three resets clears it.
   always_ff @(posedge clk) begin
     if (rst_all) begin
-      lock_toggle <= 1'b0;
+      lock_toggle <= 2'b00;
     end else if (!rst) begin
-      lock_toggle <= lock_toggle ^ (lock_next != lock);
+      lock_toggle <= lock_toggle ^ {lock && !lock_next, lock_next && !lock};
     end
   end
 
@@ -504,13 +508,29 @@
     end
   end
 
-  // The event toggles hold through a core reset, as the lock toggle does
+  // Flip the event toggles, holding them through a core reset as the lock toggle does
+  // The double-bit errors of one load come in adjacent cycles, and two flips
+  // that close would cancel before the fabric samples them. An error within
+  // 16 cycles of the last flip is therefore held, and flips the ECC toggle
+  // once that time is over.
+  logic       ecc_held;
+  logic [3:0] ecc_wait;
+
   always_ff @(posedge clk) begin
     if (rst_all) begin
       ecc_toggle  <= 1'b0;
+      ecc_held    <= 1'b0;
+      ecc_wait    <= '0;
       skip_toggle <= 1'b0;
     end else if (!rst) begin
-      ecc_toggle  <= ecc_toggle ^ dbl_event;
+      if (ecc_wait != '0) begin
+        ecc_wait <= ecc_wait - 4'd1;
+        ecc_held <= ecc_held || dbl_event;
+      end else if (ecc_held || dbl_event) begin
+        ecc_toggle <= !ecc_toggle;
+        ecc_held   <= 1'b0;
+        ecc_wait   <= '1;
+      end
       skip_toggle <= skip_toggle ^ skip_event;
     end
   end
diff -ruN a/rtl/iqa_rec.sv b/rtl/iqa_rec.sv
--- a/rtl/iqa_rec.sv
+++ b/rtl/iqa_rec.sv
@@ -13,7 +13,7 @@
   output logic         m_rec_tvalid,
   input  logic         m_rec_tready,
   output logic [31:0]  dropped,
-  output logic         drop_toggle
+  output logic [1:0]   drop_toggle
 );
 
   localparam int DEPTH = 4;
@@ -83,12 +83,15 @@
     end
   end
 
-  // Hold the drop toggle through a core reset, so that it gives the fabric no edge
+  // Flip each stream's drop toggle, held through a core reset so that it gives the fabric no edge
+  // The two streams' drops can come a few cycles apart, and two flips of one
+  // toggle that close cancel before the fabric samples them, so each stream
+  // has its own.
   always_ff @(posedge clk) begin
     if (rst_all) begin
-      drop_toggle <= 1'b0;
-    end else if (!rst && |drop) begin
-      drop_toggle <= ~drop_toggle;
+      drop_toggle <= '0;
+    end else if (!rst) begin
+      drop_toggle <= drop_toggle ^ drop;
     end
   end
 
diff -ruN a/rtl/iqa_reset_sync.sv b/rtl/iqa_reset_sync.sv
--- a/rtl/iqa_reset_sync.sv
+++ b/rtl/iqa_reset_sync.sv
@@ -1,9 +1,12 @@
 // Reset synchronizer
 
 (* keep_hierarchy *)
-module iqa_reset_sync (
+module iqa_reset_sync #(
+  parameter bit HELD = 1'b0
+) (
   input  logic clk,
   input  logic arst_n,
+  input  logic take,
   output logic rst,
   output logic rst_next
 );
@@ -11,10 +14,13 @@
   logic [2:0] sync_reg;
 
   // Sample the port and shift in
+  // With HELD set, the last stage follows take instead of the second stage,
+  // so that the reset's effect can wait on a handshake while the reset keeps
+  // the register that drives its tree.
   always_ff @(posedge clk) begin
     sync_reg[0] <= arst_n;
     sync_reg[1] <= sync_reg[0];
-    sync_reg[2] <= sync_reg[1];
+    sync_reg[2] <= HELD ? ~take : sync_reg[1];
   end
 
   assign rst = ~sync_reg[2];
diff -ruN a/rtl/iqa_smp_rx.sv b/rtl/iqa_smp_rx.sv
--- a/rtl/iqa_smp_rx.sv
+++ b/rtl/iqa_smp_rx.sv
@@ -27,15 +27,38 @@
   // Flag a beat that finds its FIFO full
   assign overflow = fifo_wr_en & fifo_wr_full;
 
-  // Register ready and the overflow toggles
+  // Register ready
   // wr_ready leads the FIFOs' write window by one cycle and rst_next covers the first reset cycle, so tready tracks both exactly.
   always_ff @(posedge clk) begin
     if (rst) begin
       s_smp_tready <= 1'b0;
-      ovf_toggle   <= '0;
     end else begin
       s_smp_tready <= ~rst_next & (&fifo_wr_ready);
-      ovf_toggle   <= ovf_toggle ^ overflow;
+    end
+  end
+
+  // Flip the overflow toggles
+  // One stream's beats can overflow in adjacent cycles, and two flips that
+  // close would cancel before the fabric samples them. An overflow within
+  // four cycles of the last flip is therefore held, and flips the toggle
+  // once that time is over.
+  logic [1:0] ovf_held;
+  logic [1:0] ovf_wait [2];
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      if (rst) begin
+        ovf_toggle[s] <= 1'b0;
+        ovf_held[s]   <= 1'b0;
+        ovf_wait[s]   <= '0;
+      end else if (ovf_wait[s] != '0) begin
+        ovf_wait[s] <= ovf_wait[s] - 2'd1;
+        ovf_held[s] <= ovf_held[s] || overflow[s];
+      end else if (ovf_held[s] || overflow[s]) begin
+        ovf_toggle[s] <= !ovf_toggle[s];
+        ovf_held[s]   <= 1'b0;
+        ovf_wait[s]   <= '1;
+      end
     end
   end
 
diff -ruN a/rtl/iqa_wmem.sv b/rtl/iqa_wmem.sv
--- a/rtl/iqa_wmem.sv
+++ b/rtl/iqa_wmem.sv
@@ -141,4 +141,25 @@
 
   assign read_bank = |read_valid ? tag_delay[2] : held_bank;
 
+  // Check in simulation that no bank is read and written in one cycle
+  // Such a bank is given to the write, and the read is lost.
+`ifndef SYNTHESIS
+  logic [3:0] check_read;
+  logic [3:0] check_write;
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      check_read[b]  = (word_read && word_bank == 2'(b)) || group_read;
+      check_write[b] = (word_write && word_bank == 2'(b)) || group_write;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (!rst) begin
+      assert ((check_read & check_write) == 4'b0000)
+        else $error("%m: banks %b read and written in one cycle at %0t", check_read & check_write, $time);
+    end
+  end
+`endif
+
 endmodule
