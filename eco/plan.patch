--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -246,7 +246,10 @@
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
@@ -259,10 +262,16 @@
 Tracking. For each symbol the search window is ``e_k - 128`` to
 ``e_k + 127``. In it the loop counts the passing samples (``count``,
 saturating at 255) and finds the first passing sample with the largest
-``p_re^2 + p_im^2`` (``pk``). After sample ``e_k + 127``:
+``p_re^2 + p_im^2`` (``pk``). At sample ``e_k + 48`` it takes the
+flat-top test from that sample's plateau test values:
 
-* a hit is ``count >= 1``. The prefix is long (352) if
-  ``count >= LONG_MIN``. The timing error is ``err = pk - e_k`` for a short
+* ``flat = pass and 256*(p_re^2 + p_im^2) >= LONG_THR*e^2``
+
+LONG_THR is in the units of THR, and its default of 236 tests
+``|P|/E >= 0.96``. After sample ``e_k + 127``:
+
+* a hit is ``count >= 1``. The prefix is long (352) if ``flat`` is set.
+  The timing error is ``err = pk - e_k`` for a short
   prefix and 0 for a long one, and the next end is
   ``e_k + 4384 + (64 if long else 0) + (err >>> TSHIFT)``. The miss count
   clears and the hit count rises; at ``LOCK_COUNT`` hits lock is set.
@@ -319,6 +328,64 @@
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
+prefix appears at 18 dB (``--snr 18``).
+
+The table gives both tests on the same symbols, drawn once by
+``eco/prefix_study.py --seed 301``. Each channel carries 210 streams of 42
+symbols at 20 dB SNR, half in whole slots and half with a long prefix on
+each symbol at random, each started at a random point of a symbol period
+with a frequency offset of -5 to +3 kHz, and LOCK_CFG is 0x2131. Wrong
+counts the locked symbols with the wrong prefix length, and Near counts
+those of them whose predicted end was within 16 samples of the truth. Far counts the
+locked symbols whose predicted end was more than 16 samples off. The END
+columns give the reported end's error in samples, with the 99th percentile
+of its magnitude.
+
+========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+Rule       Paths Prefix Locked Wrong Near Far  END min END max p99   Over 16
+========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+run length 1     288    5784   558   496  1465 -164    110     97.0  1961
+run length 1     352    2278   360   68   640  -227    82      175.5 695
+run length 2     288    5789   706   560  1978 -143    130     98.1  2537
+run length 2     352    2295   452   111  902  -206    100     163.1 1001
+flat top   1     288    5784   16    0    64   -164    110     16.0  55
+flat top   1     352    2277   30    0    46   -227    23      130.6 45
+flat top   2     288    5789   4     0    42   -143    102     12.0  40
+flat top   2     352    2290   19    0    45   -206    59      34.3  44
+========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+
+The flat-top test decides every near symbol right. Its wrong decisions and
+its END errors above 16 all fall on far symbols, in the symbols that follow
+acquisition. With LOCK_COUNT 1 lock is set on the first hit, and
+acquisition takes a run of a single passing sample beside a crossing, or a
+piece of a long prefix's run, as a short run, so its first prediction can be
+100 samples or more off. Those symbols miss the detection conditions with
+either test.
+
 Loop latency
 ~~~~~~~~~~~~
 
