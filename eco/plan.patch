--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -167,22 +167,30 @@
 Correlator
 ----------
 
-The correlator keeps a product sum P and a power sum E over the last L
-samples. Let ``c`` be the number of samples since the correlator's last
-restart (``c = 0`` for the first sample after it). For each sample with
-a = r(n) and b = r(n-4096):
+The correlator keeps a product sum P and two power sums over the last L
+samples, E of the new samples and Eb of the delayed ones. Let ``c`` be the
+number of samples since the correlator's last restart (``c = 0`` for the
+first sample after it). For each sample with a = r(n) and b = r(n-4096):
 
 * entering product: ``pe_re = (aI*bI + aQ*bQ) >>> 14``,
   ``pe_im = (aQ*bI - aI*bQ) >>> 14``, or zero while ``c < 4096``
 * entering power: ``we = (aI*aI + aQ*aQ) >>> 14``
+* entering delayed power: ``wb = (bI*bI + bQ*bQ) >>> 14``, or zero while
+  ``c < 4096``
 * leaving product: the entering product of sample n-L, or zero while
   ``c < 4096 + L``
 * leaving power: the entering power of sample n-L, or zero while ``c < L``
+* leaving delayed power: the entering delayed power of sample n-L, or zero
+  while ``c < 4096 + L``
 
-P and E add the entering and subtract the leaving terms, so they stay exact
-sums over the window. P is held as two 28-bit signed numbers and E as 27
-bits unsigned. The correlator's output is valid from ``c = 4096 + L - 1``
-on.
+P, E and Eb add the entering and subtract the leaving terms, so they stay
+exact sums over the window. P is held as two 28-bit signed numbers, and E
+and Eb as 27 bits unsigned each. The correlator's output is valid from
+``c = 4096 + L - 1`` on, and from then on Eb(n) equals E(n-4096). Eb is
+used by the prefix decision only. Its two powers take a fourth pass of the
+multipliers, after the entering products, the leaving products and the
+powers, which fits because the pops of a stream are at least four cycles
+apart.
 
 The plateau test is the division-free normalized test of "Blind Mode/GI
 Detection and Coarse Symbol Synchronization for DVB-T/H", sections II.B and
@@ -252,29 +260,106 @@
 triangle of about 169 samples centred on the end of a symbol with a
 288-sample prefix, and on about 233 samples for a 352-sample prefix, whose
 flat top of 65 samples ends at the symbol's end. The peak of
-``p_re^2 + p_im^2`` marks the end of a short-prefix symbol. The run length
-tells the two prefixes apart.
+``p_re^2 + p_im^2`` marks the end of a short-prefix symbol. On the flat top
+the window holds only the prefix and its copy, so ``|P|`` stays at the
+noise limit of both power sums (0.99 of the larger at 20 dB SNR). 48
+samples after the end of a 288-sample prefix ``|P|`` has fallen to about
+0.83 of Eb, whose window still lies wholly in the symbol, whatever the
+power of the next symbol. That ratio at ``e_k + 48`` tells the two prefixes
+apart.
 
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
+lie 100 samples or more from a symbol's end.
 
 Tracking. For each symbol the search window is ``e_k - 128`` to
 ``e_k + 127``. In it the loop counts the passing samples (``count``,
 saturating at 255) and finds the first passing sample with the largest
-``p_re^2 + p_im^2`` (``pk``). After sample ``e_k + 127``:
-
-* a hit is ``count >= 1``. The prefix is long (352) if
-  ``count >= LONG_MIN``. The timing error is ``err = pk - e_k`` for a short
-  prefix and 0 for a long one, and the next end is
-  ``e_k + 4384 + (64 if long else 0) + (err >>> TSHIFT)``. The miss count
-  clears and the hit count rises; at ``LOCK_COUNT`` hits lock is set.
+``p_re^2 + p_im^2`` (``pk``). At sample ``e_k + 48`` it takes the
+flat-top test from that sample's plateau test values and the larger of its
+two power sums:
+
+* ``x = max(E, Eb) >> 10`` (17 bits)
+* ``flat = pass and 256*(p_re^2 + p_im^2) >= LONG_THR*x^2``
+
+LONG_THR is 236 in the units of THR, so the test is
+``|P| >= 0.96*max(E, Eb)``. The lock rule below uses the same test at
+sample ``e_k + 32``, whose result is called ``early``. After sample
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
-  loop returns to acquisition from the next sample.
+  loop returns to acquisition from the next sample. A miss leaves the
+  settled flag as it is.
+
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
+
+The values of the rule are fixed in the design and have no register:
+
+============================ ==================
+Value                        Fixed at
+============================ ==================
+LONG_THR                     236 (units of THR)
+ACQ_MIN                      64 samples
+LOCK_ERR                     8 samples
+UNLOCK_ERR                   14 samples
+flat-top test sample         ``e_k + 48``
+``early`` test sample        ``e_k + 32``
+============================ ==================
+
+LONG_MIN keeps its register and now bounds acquisition only. It must lie
+above ACQ_MIN and above the passing run of a short prefix at the THR in
+use, because that run grows as THR falls. The reset value of 190 serves
+THR from 110 to 220. Below 110 the runs of short prefixes reach it and
+lock is lost, and at 240 the plateau test fails on locked symbols of the
+two-path channel.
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
+A miss gives no timing error, so a missed long prefix, whose prefix does
+not match its body, leaves the next prediction 64 samples early. That
+symbol is still requested, and its transform window, 64 samples early,
+still lies inside the prefix less the echo. Its error of about +64 clears
+lock and holds the correction, so the symbol after it is predicted 64
+samples early too, and the loop then closes in from the next short hit as
+after acquisition. With LOCK_CFG 0x2132 the records of the missed symbol
+and the four after it are 64, 64, 64, 32 and 16 samples early, and lock
+returns on the seventh symbol after the miss.
 
 The prefix length is decided for every symbol on its own, so a stream may
 mix them. A 0.5 ms NR slot at 30 kHz spacing is 61,440 samples and has one
@@ -313,6 +398,11 @@
 generates both channels, and its data is drawn once, so the correlation
 peak falls where the data puts it and not on the symbol's end.
 
+Detection, prefix length, timing and lock are specified at the reset
+WINDOW of 288. With another window the ``p_re^2 + p_im^2`` of a short
+prefix has a plateau ``|L - 288| + 1`` samples wide, its first largest
+sample can lie anywhere on it, and lock comes later or not at all.
+
 Once a stream is locked in these conditions, every symbol must meet the
 following:
 
@@ -328,6 +418,95 @@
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
+lowers ``|P|`` against either power sum, and the flat top covers
+``e_k + 48`` while the predicted end is within 16 samples of the truth. The
+window of a 288-sample prefix also holds 48 samples of the next symbol.
+The test divides by the larger power sum because E alone fails when the
+next symbol is weaker. Its 48 samples then add little to E, and ``|P|/E``
+stays near the noise limit, while Eb covers the symbol itself. With the
+next symbol 6 dB weaker, E alone called 5 of 66 short prefixes long with
+one path and 15 with two, and with a silent next symbol it called all of
+them long. The larger sum called none, and it called every long prefix
+long with neighbours at 0 dB, 10 dB above or below, or silent.
+
+The test relies on the SNR of the detection conditions, because a long
+prefix whose noise limit falls below LONG_THR is reported short. The first
+such prefix appears at 18 dB (``--snr 18``). Dividing by the larger sum
+lowers the quantity of a long prefix by about 2 in the units of THR (median
+248.8 against 251.2 with one path), because the noise of the two sums
+differs, so at 18 dB and below it reports somewhat more long prefixes short
+than E alone did. LONG_THR is kept at 236 nevertheless. A lower value would
+widen the SNR margin, but it would narrow that of a short prefix followed
+by a weak or silent symbol, whose quantity reaches about 229.
+
+The flat-top test alone does not meet the detection conditions, because
+release 1.0's acquisition and lock rule let far symbols through. With
+LOCK_COUNT 1 lock was set on the first hit, and acquisition took a sliver
+of a run, or a piece of a long prefix's run, as a short run, so the first
+prediction could be 100 samples or more off, and a run of long prefixes
+held the error. On the draw below the flat-top test with release 1.0's
+acquisition and lock rule decided every near symbol right, but left 257
+far locked symbols, 88 of them with the wrong prefix length. The
+acquisition and lock rule of the tracking loop above leaves none, and
+neither do ``--seed 302``, ``--symbols 20000`` or LOCK_CFG 0x2132. Nor does
+``--seed 303 --symbols 20000``, in which the test divided by E alone
+called one short prefix of the two-path channel long. With
+``--snr 30 --spread 10``, which draws each symbol's power from 10 dB below
+the carrier's up to it and so keeps every symbol at 20 dB SNR or better,
+the ECO's loop has no wrong and no far locked symbol, while the same loop
+with the test divided by E alone had 792 wrong and 624 far ones among
+13,904 locked symbols. With ``--seed 302`` or ``--symbols 20000`` added,
+one long prefix near the bottom of the spread, and so near 20 dB SNR, is
+reported short.
+
+The table gives release 1.0's loop and the ECO's loop on the same symbols,
+drawn once by ``python3 eco/prefix_study.py --seed 301``. Each channel
+carries 250 streams of 42 symbols at 20 dB SNR, half in whole slots and
+half with a long prefix on each symbol at random, each started at a random
+point of a symbol period with a frequency offset of -5 to +3 kHz, and
+LOCK_CFG is 0x2131. Locked counts the symbols with LOCK set at ``e_k`` or
+after their window. Wrong counts the locked symbols with the wrong prefix
+length, and Near counts those of them whose predicted end was within 16
+samples of the truth. Far counts the locked symbols whose predicted end was
+more than 16 samples off. The END columns give the reported end's error in
+samples, with the 99th percentile of its magnitude.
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
+ECO         2     288    6505   0     0    0    -8      12      6.0   0
+ECO         2     352    2355   0     0    0    -6      9       5.5   0
+=========== ===== ====== ====== ===== ==== ==== ======= ======= ===== =======
+
+The ECO's loop locks 7 % fewer symbols and 13 % fewer long prefixes,
+because lock waits for a settled short hit. The records that follow a
+stream's first lock with their own lock clear (11 with one path and 137
+with two) meet the conditions too.
+
 Loop latency
 ~~~~~~~~~~~~
 
@@ -385,6 +564,12 @@
 updated in cycle 6, and the test result reaches the loop seven cycles after
 the moving sums, long before the loop needs it at ``e_k + 127``.
 
+The flat-top tests and Eb are not on it either. The two test samples,
+``e_k + 32`` and ``e_k + 48``, are 16 samples apart, which is at least 64
+core cycles because the pops of a stream are at least four cycles apart,
+and their results are first needed at the window's close, 79 samples
+after the second.
+
 NCO and derotation
 ------------------
 
