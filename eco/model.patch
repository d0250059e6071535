--- a/model/iqa_model.py
+++ b/model/iqa_model.py
@@ -15,6 +15,7 @@
 LONG_SHIFT = LONG_PREFIX - SHORT_PREFIX
 SEARCH_BEFORE = 128
 SEARCH_AFTER = 127
+FLAT_TOP_AT = 48
 NUM_RB = 273
 FIRST_SUBCARRIER = -1638
 
@@ -64,6 +65,7 @@
     thr: int = 128
     power_min: int = 16
     long_min: int = 190
+    long_thr: int = 236
     lock_cfg: int = 0x2132
     occ_thr: int = 0x1000
     acc_en: int = 1
@@ -88,6 +90,10 @@
         return self.long_min & 0xFF
 
     @property
+    def long_threshold(self):
+        return self.long_thr & 0xFF
+
+    @property
     def lock_count(self):
         return max(self.lock_cfg & 0xF, 1)
 
@@ -152,6 +158,14 @@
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
@@ -446,6 +460,7 @@
     count = 0
     best = -1
     peak = 0
+    flat = False
     current = None
     freq_rep = 0
     first_symbol = True
@@ -477,7 +492,7 @@
 
         # Scan the search window
         if n == end - SEARCH_BEFORE:
-            count, best, peak = 0, -1, end
+            count, best, peak, flat = 0, -1, end, False
         if end - SEARCH_BEFORE <= n <= end + SEARCH_AFTER and passing[n]:
             count = min(count + 1, 255)
             if magnitude[n] > best:
@@ -494,12 +509,16 @@
             current = Symbol(stream, end, freq, requested=lock, freq_rep=freq_rep)
             symbols.append(current)
 
+        # Test for the flat top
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
                 end += SYMBOL_STEP + (LONG_SHIFT if current.long else 0) + (current.err >> config.tshift)
                 misses = 0
@@ -719,7 +738,7 @@
     if count:
         candidates = np.flatnonzero(passing)
         peak = end - SEARCH_BEFORE + int(candidates[np.argmax(magnitude[candidates])])
-    long = count >= 1 and count >= config.minimum_long
+    long = count >= 1 and flat_top(correlation, SEARCH_BEFORE + FLAT_TOP_AT, config)
     err = peak - end if count and not long else 0
     centre = SEARCH_BEFORE
     freq = frequency_word(correlation.p_re[centre], correlation.p_im[centre])
