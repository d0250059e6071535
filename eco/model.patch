--- a/model/iqa_model.py
+++ b/model/iqa_model.py
@@ -15,6 +15,15 @@
 LONG_SHIFT = LONG_PREFIX - SHORT_PREFIX
 SEARCH_BEFORE = 128
 SEARCH_AFTER = 127
+
+# Prefix decision and lock, fixed in the design
+FLAT_TOP_AT = 48
+LOCK_PROBE_AT = 32
+LONG_THR = 236
+ACQ_MIN = 64
+LOCK_ERR = 8
+UNLOCK_ERR = 14
+
 NUM_RB = 273
 FIRST_SUBCARRIER = -1638
 
@@ -137,6 +146,7 @@
     p_re: np.ndarray
     p_im: np.ndarray
     energy: np.ndarray
+    energy_delayed: np.ndarray
     valid: np.ndarray
     magnitude: np.ndarray
     passing: np.ndarray
@@ -152,15 +162,26 @@
     return magnitude, passing
 
 
+def flat_top(correlation, index):
+    """Long-prefix test at one sample: the plateau test passes and
+    256*mag >= LONG_THR*x^2, with x the larger of the two power sums >> 10."""
+    x = max(int(correlation.energy[index]), int(correlation.energy_delayed[index])) >> 10
+    return bool(correlation.passing[index]) \
+        and 256 * int(correlation.magnitude[index]) >= LONG_THR * x * x
+
+
 def correlate(samples_i, samples_q, config, restarts=(0,)):
     """Correlator over a whole stream. Each restart index is the first
     sample (c = 0) of a new fill."""
     length = config.length
     count = len(samples_i)
     power, product_re, product_im = entering_terms(samples_i, samples_q)
+    power_delayed = np.zeros_like(power)
+    power_delayed[FFT_SIZE:] = power[:-FFT_SIZE]
     p_re = np.zeros(count, dtype=np.int64)
     p_im = np.zeros(count, dtype=np.int64)
     energy = np.zeros(count, dtype=np.int64)
+    energy_delayed = np.zeros(count, dtype=np.int64)
     valid = np.zeros(count, dtype=bool)
     bounds = sorted(set(restarts) | {0}) + [count]
     for start, stop in zip(bounds[:-1], bounds[1:]):
@@ -169,12 +190,14 @@
         p_re[start:stop] = window_sum(np.where(gate, product_re[start:stop], 0), length)
         p_im[start:stop] = window_sum(np.where(gate, product_im[start:stop], 0), length)
         energy[start:stop] = window_sum(power[start:stop], length)
+        energy_delayed[start:stop] = window_sum(np.where(gate, power_delayed[start:stop], 0), length)
         valid[start:stop] = age >= FFT_SIZE + length - 1
     p_re = wrap_signed(p_re, 28)
     p_im = wrap_signed(p_im, 28)
     energy = energy & ((1 << 27) - 1)
+    energy_delayed = energy_delayed & ((1 << 27) - 1)
     magnitude, passing = plateau(p_re, p_im, energy, valid, config)
-    return Correlation(p_re, p_im, energy, valid, magnitude, passing)
+    return Correlation(p_re, p_im, energy, energy_delayed, valid, magnitude, passing)
 
 
 def correlate_span(samples_i, samples_q, config, first, last):
@@ -190,9 +213,10 @@
     p_re = wrap_signed(window_sum(product_re[FFT_SIZE:], length)[length - 1:], 28)
     p_im = wrap_signed(window_sum(product_im[FFT_SIZE:], length)[length - 1:], 28)
     energy = window_sum(power, length)[skip:] & ((1 << 27) - 1)
+    energy_delayed = window_sum(power[:-FFT_SIZE], length)[length - 1:] & ((1 << 27) - 1)
     valid = np.ones(len(energy), dtype=bool)
     magnitude, passing = plateau(p_re, p_im, energy, valid, config)
-    return Correlation(p_re, p_im, energy, valid, magnitude, passing)
+    return Correlation(p_re, p_im, energy, energy_delayed, valid, magnitude, passing)
 
 
 # Vectoring CORDIC
@@ -438,6 +462,7 @@
     lock_sample = -1
     tracking = False
     lock = False
+    settled = False
     hits = misses = 0
     run_length = 0
     run_best = -1
@@ -446,6 +471,8 @@
     count = 0
     best = -1
     peak = 0
+    flat = False
+    early = False
     current = None
     freq_rep = 0
     first_symbol = True
@@ -465,11 +492,12 @@
                 if magnitude[n] > run_best:
                     run_best, run_peak = magnitude[n], n
             elif run_length:
-                if run_length < config.minimum_long:
+                if ACQ_MIN <= run_length < config.minimum_long:
                     tracking = True
                     end = run_peak + SYMBOL_STEP
                     hits = misses = 0
                     lock = False
+                    settled = False
                     first_symbol = True
                 run_length = 0
                 run_best = -1
@@ -477,7 +505,7 @@
 
         # Scan the search window
         if n == end - SEARCH_BEFORE:
-            count, best, peak = 0, -1, end
+            count, best, peak, flat, early = 0, -1, end, False, False
         if end - SEARCH_BEFORE <= n <= end + SEARCH_AFTER and passing[n]:
             count = min(count + 1, 255)
             if magnitude[n] > best:
@@ -494,16 +522,41 @@
             current = Symbol(stream, end, freq, requested=lock, freq_rep=freq_rep)
             symbols.append(current)
 
+        # Test for the flat top
+        if n == end + LOCK_PROBE_AT:
+            early = flat_top(correlation, n)
+        if n == end + FLAT_TOP_AT:
+            flat = flat_top(correlation, n)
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
+                # Count a short symbol only after an earlier one has corrected the timing, because an
+                # acquired peak can lie 20 samples off, and only if e + 32 is not flat, which marks a
+                # long prefix seen 17 to 32 samples late. Unlock on a large error without following
+                # it, so that one late echo peak cannot pull a locked loop off the symbol end.
+                if not current.long:
+                    size = abs(current.err)
+                    if size > UNLOCK_ERR:
+                        if lock:
+                            correction = 0
+                        lock = False
+                        hits = 0
+                        settled = False
+                    elif size <= LOCK_ERR and settled and not early:
+                        hits = min(hits + 1, 15)
+                    else:
+                        hits = 0
+                        settled = True
+                end += SYMBOL_STEP + (LONG_SHIFT if current.long else 0) + (correction >> config.tshift)
                 if hits >= config.lock_count and not lock:
                     lock = True
                     if lock_sample < 0:
@@ -719,7 +772,7 @@
     if count:
         candidates = np.flatnonzero(passing)
         peak = end - SEARCH_BEFORE + int(candidates[np.argmax(magnitude[candidates])])
-    long = count >= 1 and count >= config.minimum_long
+    long = count >= 1 and flat_top(correlation, SEARCH_BEFORE + FLAT_TOP_AT)
     err = peak - end if count and not long else 0
     centre = SEARCH_BEFORE
     freq = frequency_word(correlation.p_re[centre], correlation.p_im[centre])
