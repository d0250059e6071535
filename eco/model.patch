--- a/model/iqa_model.py
+++ b/model/iqa_model.py
@@ -15,6 +15,8 @@
 LONG_SHIFT = LONG_PREFIX - SHORT_PREFIX
 SEARCH_BEFORE = 128
 SEARCH_AFTER = 127
+FLAT_TOP_AT = 48
+LOCK_PROBE_AT = 32
 NUM_RB = 273
 FIRST_SUBCARRIER = -1638
 
@@ -64,6 +66,10 @@
     thr: int = 128
     power_min: int = 16
     long_min: int = 190
+    long_thr: int = 236
+    acq_min: int = 64
+    lock_err: int = 8
+    unlock_err: int = 14
     lock_cfg: int = 0x2132
     occ_thr: int = 0x1000
     acc_en: int = 1
@@ -88,6 +94,22 @@
         return self.long_min & 0xFF
 
     @property
+    def long_threshold(self):
+        return self.long_thr & 0xFF
+
+    @property
+    def minimum_run(self):
+        return self.acq_min & 0xFF
+
+    @property
+    def lock_error(self):
+        return self.lock_err & 0xFF
+
+    @property
+    def unlock_error(self):
+        return self.unlock_err & 0xFF
+
+    @property
     def lock_count(self):
         return max(self.lock_cfg & 0xF, 1)
 
@@ -152,6 +174,14 @@
     return magnitude, passing
 
 
+def flat_top(correlation, index, config):
+    """Long-prefix test at one sample: the plateau test passes and
+    256*mag >= LONG_THR*e^2."""
+    e = int(correlation.energy[index]) >> 10
+    return bool(correlation.passing[index]) \
+        and 256 * int(correlation.magnitude[index]) >= config.long_threshold * e * e
+
+
 def correlate(samples_i, samples_q, config, restarts=(0,)):
     """Correlator over a whole stream. Each restart index is the first
     sample (c = 0) of a new fill."""
@@ -438,6 +468,7 @@
     lock_sample = -1
     tracking = False
     lock = False
+    settled = False
     hits = misses = 0
     run_length = 0
     run_best = -1
@@ -446,6 +477,8 @@
     count = 0
     best = -1
     peak = 0
+    flat = False
+    early = False
     current = None
     freq_rep = 0
     first_symbol = True
@@ -465,11 +498,12 @@
                 if magnitude[n] > run_best:
                     run_best, run_peak = magnitude[n], n
             elif run_length:
-                if run_length < config.minimum_long:
+                if config.minimum_run <= run_length < config.minimum_long:
                     tracking = True
                     end = run_peak + SYMBOL_STEP
                     hits = misses = 0
                     lock = False
+                    settled = False
                     first_symbol = True
                 run_length = 0
                 run_best = -1
@@ -477,7 +511,7 @@
 
         # Scan the search window
         if n == end - SEARCH_BEFORE:
-            count, best, peak = 0, -1, end
+            count, best, peak, flat, early = 0, -1, end, False, False
         if end - SEARCH_BEFORE <= n <= end + SEARCH_AFTER and passing[n]:
             count = min(count + 1, 255)
             if magnitude[n] > best:
@@ -494,16 +528,42 @@
             current = Symbol(stream, end, freq, requested=lock, freq_rep=freq_rep)
             symbols.append(current)
 
+        # Test for the flat top
+        if n == end + LOCK_PROBE_AT:
+            early = flat_top(correlation, n, config)
+        if n == end + FLAT_TOP_AT:
+            flat = flat_top(correlation, n, config)
+
         # Close the window
         if n == end + SEARCH_AFTER:
             current.count = count
             current.hit = count >= 1
             if current.hit:
-                current.long = count >= config.minimum_long
+                current.long = flat
                 current.err = 0 if current.long else peak - end
-                end += SYMBOL_STEP + (LONG_SHIFT if current.long else 0) + (current.err >> config.tshift)
+                correction = current.err
                 misses = 0
-                hits = min(hits + 1, 15)
+
+                # Qualify the short symbols for lock
+                # A short symbol counts only after an earlier one has corrected the timing, because
+                # an acquired peak can lie 20 samples off, and only if the flat top does not reach
+                # e + 32, which catches a long prefix seen 17 to 32 samples late. A large error
+                # unlocks the loop without moving it, so that one late echo peak cannot pull a
+                # locked loop off the symbol end.
+                if not current.long:
+                    size = abs(current.err)
+                    if size > config.unlock_error:
+                        if lock:
+                            correction = 0
+                        lock = False
+                        hits = 0
+                        settled = False
+                    elif size <= config.lock_error and settled and not early:
+                        hits = min(hits + 1, 15)
+                    else:
+                        hits = 0
+                        settled = True
+                end += SYMBOL_STEP + (LONG_SHIFT if current.long else 0) + (correction >> config.tshift)
                 if hits >= config.lock_count and not lock:
                     lock = True
                     if lock_sample < 0:
@@ -719,7 +779,7 @@
     if count:
         candidates = np.flatnonzero(passing)
         peak = end - SEARCH_BEFORE + int(candidates[np.argmax(magnitude[candidates])])
-    long = count >= 1 and count >= config.minimum_long
+    long = count >= 1 and flat_top(correlation, SEARCH_BEFORE + FLAT_TOP_AT, config)
     err = peak - end if count and not long else 0
     centre = SEARCH_BEFORE
     freq = frequency_word(correlation.p_re[centre], correlation.p_im[centre])
