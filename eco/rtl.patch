diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -180,7 +180,7 @@
 9      XFORM      the symbol's transform was granted a slot; a granted
                   transform always runs
 8      HIT        the plateau was found in the search window
-7      LONG       the prefix was 352 samples
+7      LONG       the flat-top test found a 352-sample prefix
 6      LOCK       lock after this symbol
 0      STREAM     stream number
 ====== ========== =====================================================
@@ -193,7 +193,7 @@
 63     ABORT      1 only in a closing beat after a core reset, whose other
                   bits are 0
 55:40  ERR        timing error (peak offset), signed, saturated to 16
-                  bits
+                  bits, also when the loop did not apply it
 39:32  COUNT      passing samples in the search window
 31:16  FREQ_REP   smoothed frequency, signed
 15:0   FREQ       frequency word of this symbol, signed
@@ -327,13 +327,13 @@
      - LONG_MIN
      - RW (config)
      - 190
-     - 7:0 LONG_MIN
+     - 7:0 LONG_MIN (acquisition takes only shorter runs)
    * - 0x0030
      - LOCK_CFG
      - RW (config)
      - 0x0000_2132
-     - 3:0 LOCK_COUNT, 7:4 MISS_COUNT, 11:8 TSHIFT, 15:12 FSHIFT
-       (a count of 0 acts as 1)
+     - 3:0 LOCK_COUNT (settled short hits), 7:4 MISS_COUNT, 11:8 TSHIFT,
+       15:12 FSHIFT (a count of 0 acts as 1)
    * - 0x0034
      - OCC_THR
      - RW (config)
@@ -350,6 +350,11 @@
      - 0
      - 31:0 sample index whose write gets MASK XORed into its check bits
 
+The prefix decision and the lock rule also use LONG_THR, ACQ_MIN, LOCK_ERR,
+UNLOCK_ERR and two test samples after the predicted end. These values are
+fixed in the design and have no register. You find them in the Damodar-IQA
+plan, section Tracking loop.
+
 The per-stream core registers sit at ``0x0100 + 0x40*s`` and are read
 through the bridge.
 
diff -ruN a/rtl/iqa.sv b/rtl/iqa.sv
--- a/rtl/iqa.sv
+++ b/rtl/iqa.sv
@@ -265,6 +265,7 @@
   logic [31:0] test_index [2];
   logic [1:0]  test_pass;
   logic [35:0] test_mag   [2];
+  logic [33:0] test_xsq   [2];
   logic [1:0]  used_sgl_err;
   logic [1:0]  used_dbl_err;
 
@@ -296,6 +297,7 @@
     .test_index    (test_index[0]),
     .test_pass     (test_pass[0]),
     .test_mag      (test_mag[0]),
+    .test_xsq      (test_xsq[0]),
     .used_sgl_err  (used_sgl_err[0]),
     .used_dbl_err  (used_dbl_err[0])
   );
@@ -325,6 +327,7 @@
     .test_index    (test_index[1]),
     .test_pass     (test_pass[1]),
     .test_mag      (test_mag[1]),
+    .test_xsq      (test_xsq[1]),
     .used_sgl_err  (used_sgl_err[1]),
     .used_dbl_err  (used_dbl_err[1])
   );
@@ -390,6 +393,7 @@
     .test_index    (test_index[0]),
     .test_pass     (test_pass[0]),
     .test_mag      (test_mag[0]),
+    .test_xsq      (test_xsq[0]),
     .used_sgl_err  (used_sgl_err[0]),
     .used_dbl_err  (used_dbl_err[0]),
     .load_sgl_err  (load_sgl_err[0]),
@@ -439,6 +443,7 @@
     .test_index    (test_index[1]),
     .test_pass     (test_pass[1]),
     .test_mag      (test_mag[1]),
+    .test_xsq      (test_xsq[1]),
     .used_sgl_err  (used_sgl_err[1]),
     .used_dbl_err  (used_dbl_err[1]),
     .load_sgl_err  (load_sgl_err[1]),
diff -ruN a/rtl/iqa_corr.sv b/rtl/iqa_corr.sv
--- a/rtl/iqa_corr.sv
+++ b/rtl/iqa_corr.sv
@@ -25,6 +25,7 @@
   output logic [31:0] test_index,
   output logic        test_pass,
   output logic [35:0] test_mag,
+  output logic [33:0] test_xsq,
   output logic        used_sgl_err,
   output logic        used_dbl_err
 );
@@ -141,8 +142,8 @@
 
   // Hold the sample's controls and reads
   // Samples are at least four cycles apart, so these stay put up to the
-  // update of the product sums. The power sum is updated a cycle later and
-  // takes its own copy. The first sample after a restart clears the sums,
+  // update of the product sums. The power sums are updated later and take
+  // their own copies. The first sample after a restart clears the sums,
   // which keeps the restart off the adders.
   logic        sample_enter_product;
   logic        sample_leave_product;
@@ -152,6 +153,7 @@
   logic        sample_sgl_held;
   logic        sample_dbl_held;
   logic [31:0] sample_index;
+  logic [31:0] sample_r_n;
   logic [31:0] sample_r_l;
   logic [31:0] sample_r_ln;
 
@@ -164,6 +166,7 @@
       sample_sgl_held      <= sample_sgl;
       sample_dbl_held      <= sample_dbl;
       sample_index         <= smp_index;
+      sample_r_n           <= smp_r_n;
       sample_r_l           <= smp_r_l;
       sample_r_ln          <= smp_r_ln;
     end
@@ -191,7 +194,9 @@
   // part takes -x*y as x*~y + x, so the last multiplier sees ~y and x is
   // added after it. The squares read r(n) straight from the port, because
   // the delay line holds it until its next pop, and pops are at least four
-  // cycles apart.
+  // cycles apart. The fourth load squares r(n-4096) and r(n-L-4096) for the
+  // delayed power sum. It takes them from the sample's own copy, because the
+  // delay line refills its prefetch ports for the next sample meanwhile.
   logic [15:0] left  [4];
   logic [23:0] right [4];
   logic [15:0] addend;
@@ -220,6 +225,16 @@
       left[3]  <= sample_r_l[15:0];
       right[3] <= booth_digits(~sample_r_ln[31:16] & {16{leave_on}});
       addend   <= sample_r_l[15:0] & {16{leave_on}};
+    end else if (stage_valid[3]) begin
+      left[0]  <= sample_r_n[15:0];
+      right[0] <= booth_digits(sample_r_n[15:0]);
+      left[1]  <= sample_r_n[31:16];
+      right[1] <= booth_digits(sample_r_n[31:16]);
+      left[2]  <= sample_r_ln[15:0];
+      right[2] <= booth_digits(sample_r_ln[15:0]);
+      left[3]  <= sample_r_ln[31:16];
+      right[3] <= booth_digits(sample_r_ln[31:16]);
+      addend   <= '0;
     end else begin
       left[0]  <= smp_r[15:0];
       right[0] <= booth_digits(smp_r[15:0]);
@@ -286,7 +301,7 @@
 
   // Add the rows and scale by 2^-14
   // After pass 1 these are the entering products, after pass 2 the leaving
-  // products and after pass 3 the powers.
+  // products, after pass 3 the powers and after pass 4 the delayed powers.
   // verilator lint_off UNUSEDSIGNAL
   logic [32:0]        first_total;
   logic [32:0]        second_total;
@@ -352,6 +367,43 @@
     end
   end
 
+  // Update the delayed power sum
+  // Both of its powers take the gates of the products, because r(n-4096)
+  // exists only from c = 4096 on.
+  logic        delayed_clear;
+  logic        delayed_enter_on;
+  logic        delayed_leave_on;
+  logic [26:0] energy_delayed;
+  logic [26:0] delayed_base;
+  logic [26:0] delayed_enter;
+  logic [26:0] delayed_leave;
+
+  always_ff @(posedge clk) begin
+    if (stage_valid[4]) begin
+      delayed_enter_on <= sample_enter_product;
+      delayed_leave_on <= sample_leave_product;
+    end
+  end
+
+  // Copy the clear from energy_clear a cycle later. A copy taken with
+  // energy_clear would be merged with it in synthesis, and a register of its
+  // own keeps each clear on the 27 loads of its sum.
+  always_ff @(posedge clk) begin
+    if (stage_valid[5]) begin
+      delayed_clear <= energy_clear;
+    end
+  end
+
+  assign delayed_base  = delayed_clear ? 27'd0 : energy_delayed;
+  assign delayed_enter = delayed_enter_on ? 27'(scaled_first[17:0]) : 27'd0;
+  assign delayed_leave = delayed_leave_on ? 27'(scaled_second[17:0]) : 27'd0;
+
+  always_ff @(posedge clk) begin
+    if (stage_valid[6]) begin
+      energy_delayed <= delayed_base + delayed_enter - delayed_leave;
+    end
+  end
+
   // Mark the sums
   // sum_valid leads the sums by one cycle, which is when the loop decides
   // on the vector, and the CORDIC reads the sums in the cycle after it.
@@ -378,14 +430,21 @@
     end
   end
 
-  // Load the squarer with p_re and p_im, then with e
+  // Load the squarer with p_re and p_im, then with e, then with x
+  // x is the larger of the two power sums, shifted as e is.
   logic [17:0] square_first;
   logic [17:0] square_second;
+  logic [16:0] power_larger;
+
+  assign power_larger = (energy_delayed[26:10] > energy[26:10]) ? energy_delayed[26:10] : energy[26:10];
 
   always_ff @(posedge clk) begin
     if (stage_valid[5]) begin
       square_first  <= sum_re[27:10];
       square_second <= sum_im[27:10];
+    end else if (stage_valid[7]) begin
+      square_first  <= {1'b0, power_larger};
+      square_second <= '0;
     end else begin
       square_first  <= {1'b0, energy[26:10]};
       square_second <= '0;
@@ -446,6 +505,15 @@
     end
   end
 
+  // Present the squared larger power to the loop
+  // It is written a cycle before test_mag and holds until the next sample's,
+  // so the loop reads the two together.
+  always_ff @(posedge clk) begin
+    if (stage_valid[9]) begin
+      test_xsq <= square_total[33:0];
+    end
+  end
+
   // Weigh the threshold against the squared power
   // Every row is positive here, so the two rows add up to the product
   // without wrapping.
diff -ruN a/rtl/iqa_loop.sv b/rtl/iqa_loop.sv
--- a/rtl/iqa_loop.sv
+++ b/rtl/iqa_loop.sv
@@ -18,6 +18,7 @@
   input  logic [31:0]  test_index,
   input  logic         test_pass,
   input  logic [35:0]  test_mag,
+  input  logic [33:0]  test_xsq,
   input  logic         used_sgl_err,
   input  logic         used_dbl_err,
   input  logic         load_sgl_err,
@@ -53,6 +54,14 @@
   localparam logic [12:0] SHORT_STEP    = 13'd4384;
   localparam logic [12:0] LONG_STEP     = 13'd4448;
 
+  // Fixed values of the prefix decision and the lock rule
+  // The two test samples are given from the window start, e_k - 128.
+  localparam logic [7:0]  ACQ_MIN       = 8'd64;
+  localparam logic [7:0]  LOCK_ERR      = 8'd8;
+  localparam logic [7:0]  UNLOCK_ERR    = 8'd14;
+  localparam logic [7:0]  FLAT_LOW      = 8'd128 + 8'd48;
+  localparam logic [7:0]  EARLY_LOW     = 8'd128 + 8'd32;
+
   // Unpack the lock settings
   logic [3:0] lock_count;
   logic [3:0] miss_count;
@@ -89,7 +98,7 @@
   // window_after. The three parts are registered apart and combined in the
   // test_valid cycle, which keeps the borrow off the wide compares. The last
   // sample of the window is found the same way from its low byte, one below
-  // that of window_start.
+  // that of window_start, and so are the two flat-top samples.
   logic [7:0]  count;
   logic [35:0] peak_mag;
   logic [31:0] peak_index;
@@ -98,6 +107,8 @@
   logic        after_match;
   logic        in_window;
   logic        last_low;
+  logic        flat_low;
+  logic        early_low;
   logic        window_last;
   logic        mag_larger;
   logic        better;
@@ -107,6 +118,8 @@
     start_match <= test_index[31:8] == window_start[31:8];
     after_match <= test_index[31:8] == window_after;
     last_low    <= test_index[7:0] == window_start[7:0] - 8'd1;
+    flat_low    <= test_index[7:0] == window_start[7:0] + FLAT_LOW;
+    early_low   <= test_index[7:0] == window_start[7:0] + EARLY_LOW;
     mag_larger  <= test_mag > peak_mag;
   end
 
@@ -114,6 +127,41 @@
   assign window_last = last_low && ((window_start[7:0] == 8'd0) ? start_match : after_match);
   assign better      = (count == 8'd0) || mag_larger;
 
+  // Test the sample for the flat top
+  // 256*mag >= 236*xsq is tested divided by four, as the sign of
+  // 64*mag + 5*xsq - 64*xsq, which two 3:2 levels and one carry chain give
+  // without a multiplier. The one that the negation owes goes into the free
+  // low bit of the first carry row. The result is registered in the cycle
+  // before test_valid, as the window compares are.
+  logic [43:0] flat_mag;
+  logic [43:0] flat_four;
+  logic [43:0] flat_one;
+  logic [43:0] flat_inverse;
+  logic [43:0] flat_first_sum;
+  logic [43:0] flat_first_carry;
+  logic [43:0] flat_second_sum;
+  logic [43:0] flat_second_carry;
+  // verilator lint_off UNUSEDSIGNAL
+  logic [43:0] flat_total;
+  // verilator lint_on UNUSEDSIGNAL
+  logic        flat_above;
+
+  always_comb begin
+    flat_mag          = 44'({test_mag, 6'd0});
+    flat_four         = 44'({test_xsq, 2'd0});
+    flat_one          = 44'(test_xsq);
+    flat_inverse      = ~44'({test_xsq, 6'd0});
+    flat_first_sum    = flat_mag ^ flat_four ^ flat_one;
+    flat_first_carry  = (((flat_mag & flat_four) | (flat_one & (flat_mag | flat_four))) << 1) | 44'd1;
+    flat_second_sum   = flat_first_sum ^ flat_first_carry ^ flat_inverse;
+    flat_second_carry = ((flat_first_sum & flat_first_carry) | (flat_inverse & (flat_first_sum | flat_first_carry))) << 1;
+    flat_total        = flat_second_sum + flat_second_carry;
+  end
+
+  always_ff @(posedge clk) begin
+    flat_above <= !flat_total[43];
+  end
+
   // Judge the closed window
   logic               close_pending;
   logic               record_pending;
@@ -126,19 +174,43 @@
   logic [3:0]         misses;
   logic [3:0]         hits_after;
   logic [3:0]         misses_after;
+  logic               flat;
+  logic               early;
+  logic               settled;
+  logic [7:0]         err_size;
+  logic               err_large;
+  logic               hit_counted;
+  logic [3:0]         hits_next;
+  logic signed [7:0]  window_correction;
 
   always_comb begin
     window_hit  = count != 8'd0;
-    window_long = window_hit && (count >= cfg_long_min);
+    window_long = window_hit && flat;
     if (window_hit && !window_long) begin
       window_err = $signed(peak_index[7:0] - predicted_end[7:0]);
     end else begin
       window_err = '0;
     end
-    err_shifted  = window_err >>> time_shift;
-    window_step  = (window_long ? LONG_STEP : SHORT_STEP) + 13'(err_shifted);
     hits_after   = (hits == 4'd15) ? hits : hits + 4'd1;
     misses_after = (misses == 4'd15) ? misses : misses + 4'd1;
+
+    // Sort a short hit by its error
+    // The size is unsigned, because an error of -128 has a size of 128.
+    err_size    = window_err[7] ? 8'(-window_err) : 8'(window_err);
+    err_large   = window_hit && !window_long && (err_size > UNLOCK_ERR);
+    hit_counted = window_hit && !window_long && (err_size <= LOCK_ERR) && settled && !early;
+    if (window_long) begin
+      hits_next = hits;
+    end else if (hit_counted) begin
+      hits_next = hits_after;
+    end else begin
+      hits_next = '0;
+    end
+
+    // Hold the correction of a large error on a locked loop
+    window_correction = (err_large && lock) ? 8'sd0 : window_err;
+    err_shifted       = window_correction >>> time_shift;
+    window_step       = (window_long ? LONG_STEP : SHORT_STEP) + 13'(err_shifted);
   end
 
   // Work out the next lock flag
@@ -150,7 +222,9 @@
       lock_next = 1'b0;
     end else if (close_pending) begin
       if (window_hit) begin
-        if (hits_after >= lock_count) begin
+        if (err_large) begin
+          lock_next = 1'b0;
+        end else if (hits_next >= lock_count) begin
           lock_next = 1'b1;
         end
       end else if (misses_after >= miss_count) begin
@@ -205,6 +279,9 @@
       count          <= '0;
       close_pending  <= 1'b0;
       record_pending <= 1'b0;
+      settled        <= 1'b0;
+      flat           <= 1'b0;
+      early          <= 1'b0;
       if (rst) begin
         predicted_end <= '0;
         first_freq    <= 1'b0;
@@ -216,8 +293,11 @@
       // Update the hit and miss counts
       if (close_pending) begin
         if (window_hit) begin
-          hits   <= hits_after;
+          hits   <= hits_next;
           misses <= '0;
+          if (!window_long) begin
+            settled <= !err_large;
+          end
         end else begin
           hits   <= '0;
           misses <= misses_after;
@@ -231,6 +311,8 @@
       if (record_pending) begin
         predicted_end <= predicted_end + 32'(window_step_held);
         count         <= '0;
+        flat          <= 1'b0;
+        early         <= 1'b0;
       end
 
       // Take the test result
@@ -239,17 +321,24 @@
           if (in_window && test_pass && count != 8'd255) begin
             count <= count + 8'd1;
           end
+          if (in_window && flat_low) begin
+            flat <= test_pass && flat_above;
+          end
+          if (in_window && early_low) begin
+            early <= test_pass && flat_above;
+          end
         end else if (test_pass) begin
           if (count != 8'd255) begin
             count <= count + 8'd1;
           end
         end else if (count != 8'd0) begin
           count <= '0;
-          if (count < cfg_long_min) begin
+          if (count >= ACQ_MIN && count < cfg_long_min) begin
             track         <= 1'b1;
             predicted_end <= peak_index + SYMBOL_LENGTH;
             hits          <= '0;
             misses        <= '0;
+            settled       <= 1'b0;
             first_freq    <= 1'b1;
           end
         end
