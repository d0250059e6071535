--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -246,30 +246,73 @@
 triangle of about 169 samples centred on the end of a symbol with a
 288-sample prefix, and on about 233 samples for a 352-sample prefix, whose
 flat top of 65 samples ends at the symbol's end. The peak of
-``p_re^2 + p_im^2`` marks the end of a short-prefix symbol. The run length
+``p_re^2 + p_im^2`` marks the end of a short-prefix symbol. On the flat top
+the window holds only the prefix and its copy, so ``|P|/E`` stays at its
+noise limit (0.99 at 20 dB SNR), while 48 samples after the end of a
+288-sample prefix it has fallen to about 0.83. That value at ``e_k + 48``
 tells the two prefixes apart.
 
 Acquisition. Once the correlator is valid, the loop looks for a run of
-passing samples. When a run ends with fewer than ``LONG_MIN`` samples, the
-loop takes the first sample of the run with the largest
-``p_re^2 + p_im^2`` as the peak ``m``, predicts the next end at
-``m + 4384`` and enters tracking with its hit and miss counts at zero and
-lock at 0. A longer run is a long-prefix symbol and is passed over.
+passing samples. When a run ends with at least ``ACQ_MIN`` and fewer than
+``LONG_MIN`` samples, the loop takes the first sample of the run with the
+largest ``p_re^2 + p_im^2`` as the peak ``m``, predicts the next end at
+``m + 4384`` and enters tracking with its hit and miss counts at zero, and
+lock and the settled flag at 0. A run of ``LONG_MIN`` or more is a
+long-prefix symbol and is passed over. A run shorter than ACQ_MIN is passed
+over too. It is a sliver beside a threshold crossing, or a piece of a run
+cut by a dip or by the correlator's first valid sample, and its peak can
+lie 100 samples or more from a symbol's end. ACQ_MIN defaults to 64.
 
 Tracking. For each symbol the search window is ``e_k - 128`` to
 ``e_k + 127``. In it the loop counts the passing samples (``count``,
 saturating at 255) and finds the first passing sample with the largest
-``p_re^2 + p_im^2`` (``pk``). After sample ``e_k + 127``:
+``p_re^2 + p_im^2`` (``pk``). At sample ``e_k + 48`` it takes the
+flat-top test from that sample's plateau test values:
 
-* a hit is ``count >= 1``. The prefix is long (352) if
-  ``count >= LONG_MIN``. The timing error is ``err = pk - e_k`` for a short
-  prefix and 0 for a long one, and the next end is
-  ``e_k + 4384 + (64 if long else 0) + (err >>> TSHIFT)``. The miss count
-  clears and the hit count rises; at ``LOCK_COUNT`` hits lock is set.
+* ``flat = pass and 256*(p_re^2 + p_im^2) >= LONG_THR*e^2``
+
+LONG_THR is in the units of THR, and its default of 236 tests
+``|P|/E >= 0.96``. The lock rule below uses the same test at sample
+``e_k + 32``, whose result is called ``early``. After sample
+``e_k + 127``:
+
+* a hit is ``count >= 1``. The prefix is long (352) if ``flat`` is set.
+  The timing error is ``err = pk - e_k`` for a short prefix and 0 for a
+  long one, and the next end is
+  ``e_k + 4384 + (64 if long else 0) + (c >>> TSHIFT)``. The correction
+  ``c`` is ``err`` unless the lock rule below sets it to 0. The miss count
+  clears.
 * a miss leaves ``err = 0`` and gives ``e_k + 4384``. The hit count clears
   and the miss count rises; at ``MISS_COUNT`` misses lock clears and the
   loop returns to acquisition from the next sample.
 
+Lock is earned on short-prefix hits only, because a long prefix gives no
+timing error. A short hit is sorted by the size of its error:
+
+* ``|err| > UNLOCK_ERR``: lock, the hit count and the settled flag clear.
+  If lock was set, ``c = 0``.
+* ``|err| <= LOCK_ERR``, the settled flag set and ``early`` clear: the hit
+  count rises.
+* any other short hit clears the hit count and sets the settled flag.
+
+A long hit leaves the hit count, the settled flag and lock as they are.
+Lock is set when the hit count reaches ``LOCK_COUNT``, so with LOCK_COUNT 1
+it is set on the second short hit of a tracking period at the earliest.
+LOCK_ERR defaults to 8 and UNLOCK_ERR to 14, both in samples.
+
+The settled flag keeps the first short hit after acquisition or an unlock
+out of the count. In the two-path channel a single peak can lie 20 samples
+or more after the symbol's end, and the acquired peak is no exception, so
+the first prediction can be that far off until a short hit has corrected
+it. The test at ``e_k + 32`` keeps a long prefix out of the count when its
+predicted end is 17 to 32 samples late. Such a symbol is decided short,
+and its peak on the flat top can give a small error, but its flat top
+still covers ``e_k + 32``, while the triangle of a short prefix peaks 32
+samples earlier. An error above UNLOCK_ERR on a locked loop is taken as an
+outlier of the peak and is not followed, so the symbols after it stay on
+the end while the loop earns lock again. A real timing step unlocks the
+loop on its first symbol and is followed from the next short hit on.
+
 The prefix length is decided for every symbol on its own, so a stream may
 mix them. A 0.5 ms NR slot at 30 kHz spacing is 61,440 samples and has one
 symbol with a 352-sample prefix followed by 13 with 288. The 64 samples
@@ -319,6 +362,76 @@
 every 14 symbols. The testbench's detection runs use four stimulus starts
 spread over a whole symbol period, both channels and whole slots.
 
+Prefix decision
+~~~~~~~~~~~~~~~
+
+Release 1.0 called a prefix long when ``count >= LONG_MIN`` (190), and that
+test misses the detection conditions. The count is the distance between
+the two crossings of the plateau threshold. A 352-sample prefix makes the
+run 64 samples longer, but its falling crossing, near ``e_k + 148``, lies
+beyond the search window, so only about 43 of those samples reach the
+count. Each crossing is where ``|P|/E`` meets the threshold, and ``|P|/E``
+changes by only 1/288 per sample, while the carrier's own power, which
+differs from one window to the next, moves it by a few hundredths. Each
+crossing therefore wanders by about ten samples, and the count of a
+288-sample prefix spreads from 121 to 217 and that of a 352-sample prefix
+from 178 to 240 (1st to 99th percentile, both channels), so no value of
+LONG_MIN separates them.
+
+The flat-top test needs no crossing. At ``e_k + 48`` the window of a
+352-sample prefix holds nothing but the prefix and its copy, so only noise
+lowers its ``|P|/E``, while the window of a 288-sample prefix also holds 48
+samples of the next symbol. The flat top covers ``e_k + 48`` while the
+predicted end is within 16 samples of the truth for windows of up to 320
+samples, so with a larger WINDOW a long prefix can be reported short. The
+test relies on the SNR of the detection conditions, because a long prefix
+whose noise limit falls below LONG_THR is reported short. The first such
+prefix appears at 18 dB (``--snr 18``). In the two-path channel the test
+also calls a short prefix long now and then at 20 dB, once in the 64,607
+locked short symbols of ``--seed 303 --symbols 20000``, and the prediction
+after it is then 64 samples late.
+
+The flat-top test alone does not meet the detection conditions, because
+release 1.0's acquisition and lock rule let far symbols through. With
+LOCK_COUNT 1 lock was set on the first hit, and acquisition took a sliver
+of a run, or a piece of a long prefix's run, as a short run, so the first
+prediction could be 100 samples or more off, and a run of long prefixes
+held the error. On the draw below the flat-top test with release 1.0's
+acquisition and lock rule decided every near symbol right, but left 250
+far locked symbols, 88 of them with the wrong prefix length. The
+acquisition and lock rule of the tracking loop above leaves none, and
+neither do ``--seed 302``, ``--symbols 20000`` or LOCK_CFG 0x2132.
+
+The table gives release 1.0's loop and the ECO's loop on the same
+symbols, drawn once by ``eco/prefix_study.py --seed 301``. Each channel
+carries 250 streams of 42 symbols at 20 dB SNR, half in whole slots and
+half with a long prefix on each symbol at random, each started at a random
+point of a symbol period with a frequency offset of -5 to +3 kHz, and
+LOCK_CFG is 0x2131. Locked counts the symbols with LOCK set at ``e_k`` or
+after their window. Wrong counts the locked symbols with the wrong prefix
+length, and Near counts those of them whose predicted end was within 16
+samples of the truth. Far counts the locked symbols whose predicted end
+was more than 16 samples off. The END columns give the reported end's
+error in samples, with the 99th percentile of its magnitude.
+
+=========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+Loop        Paths Prefix Locked Wrong Near Far  END min END max p99   Over 16
+=========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+release 1.0 1     288    6910   690   609  1800 -164    127     96.0  2409
+release 1.0 1     352    2697   418   81   761  -227    82      172.0 828
+release 1.0 2     288    6894   845   668  2371 -165    130     99.0  3038
+release 1.0 2     352    2721   555   130  1097 -206    100     162.8 1208
+ECO         1     288    6631   0     0    0    -6      5       4.0   0
+ECO         1     352    2370   0     0    0    -6      4       3.0   0
+ECO         2     288    6500   0     0    0    -8      12      6.0   0
+ECO         2     352    2355   0     0    0    -6      9       5.5   0
+=========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+
+The ECO's loop locks 7 % fewer symbols and 13 % fewer long prefixes,
+because lock waits for a settled short hit. The records that follow a
+stream's first lock with their own lock clear (11 with one path and 133
+with two) meet the conditions too.
+
 Loop latency
 ~~~~~~~~~~~~
 
