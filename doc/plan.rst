Damodar-IQA plan
================

Damodar-IQA measures two 100 MHz NR antenna-carriers in the time domain.
Each stream carries 122.88 Msps of 16-bit I/Q with 4,096-point symbols and
288- or 352-sample prefixes (30 kHz subcarrier spacing). For each stream the
block finds the plateau of the prefix correlation, the prefix length and the
symbol timing, estimates the carrier frequency offset from the correlation
angle, derotates each symbol with its own estimate, transforms it with a
4,096-point radix-4 engine and accumulates power and occupancy for 273
resource blocks (RBs). Every symbol produces a record on the record stream,
and an AHB-Lite port sets the configuration and reads the accumulators.

The block is implemented flat as the level ``iqa`` (top module ``iqa``) on
ASAP7 with the metal stack cut to M7. This document is the specification:
the RTL, the reference model (``model/``) and the testbench are written
from it. Ports and registers are in the Damodar-IQA interface
specification.

Data flow
---------

Samples enter on the notch edges at 245.76 MHz with both streams
interleaved, are split by stream into two asynchronous FIFOs and are written
into each stream's delay line in the core clock domain. The correlator
reads the delay line behind the write pointer. The tracking loop turns its
results into a frequency word and a predicted symbol end. After a symbol
ends, the transform engine reads it back out of the delay line, derotates it
with the stream's NCO, transforms it in the working memory and passes RB
power sums to the accumulators.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Memories
   * - ``iqa_smp_rx``
     - sample
     - AXI4-Stream slave, split by TUSER, FIFO write side control
     -
   * - ``iqa_async_fifo`` (2)
     - sample to core
     - 16 entries of 34 bits, Gray pointers, flush handshake
     - flops
   * - ``iqa_dline`` (2)
     - core
     - 6,144-sample circular buffer, SECDED, access schedule, load port
     - 3 x 2048x39 each
   * - ``iqa_corr`` (2)
     - core
     - products, moving sums, plateau test
     -
   * - ``iqa_cordic``
     - core
     - pipelined vectoring CORDIC shared by both streams
     -
   * - ``iqa_loop`` (2)
     - core
     - acquisition and tracking, predicted end, frequency word, records
     -
   * - ``iqa_nco`` (2)
     - core
     - frequency word and phase for derotation
     -
   * - ``iqa_fft``
     - core
     - slot scheduler, load and derotate pass, six radix-4 stages, RB sums
     -
   * - ``iqa_cmul`` (NUM_CMUL)
     - core
     - complex multiplier with its twiddle table
     - 256x64 each
   * - ``iqa_twiddle_init``
     - core
     - fills the twiddle tables after a core reset
     -
   * - ``iqa_wmem``
     - core
     - working memory, conflict-free bank mapping
     - 4 x 256x128
   * - ``iqa_acc``
     - core
     - RB power sums and occupancy, clear pass, read port
     - 3 x 256x64
   * - ``iqa_rec``
     - core
     - record formatter, 4-record FIFO, AXI4-Stream master
     - flops
   * - ``iqa_ahb``
     - fabric
     - AHB-Lite slave, register file, interrupt
     -
   * - ``iqa_bridge``
     - fabric and core
     - request and acknowledge handshake, held read data
     -

``NUM_CMUL`` sets the number of complex multipliers and twiddle tables. It
was planned at 3 with 2 accepted, and is set to 2: the first synthesis at 3
gave about 154,000 cells against an estimate of 50,000, and 2 comes nearest
(see the run records). Every other unit is at its final size.

Number formats
--------------

All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift
right, which rounds toward minus infinity. ``sat16(v)`` clamps ``v`` to
-32,768 to 32,767. A sample has I in bits 15:0 and Q in bits 31:16, both
signed 16-bit. Angles are fractions of a turn in units of 2^-28 turn, held
as 28-bit signed numbers, so a quarter turn is 2^26.

The reference model (``model/iqa_model.py``) implements every formula below
bit for bit, and the testbench compares the design with it.

Delay line
----------

Each stream has a write counter ``n``, the index of the next sample popped
from its FIFO. It is 32 bits wide and counts from 0 after a core reset.
Samples are stored at a write position that advances by one per sample
modulo 6,144. A FIFO flush clears neither, so a transform that was granted
before a flush still reads its own samples after it, and the samples lost in
the flush simply never get an index. Position ``w`` lies in
macro ``w mod 3`` at word ``w div 3``. The stored word is the sample in
bits 31:0 and seven check bits of a SECDED code in bits 38:32. A single-bit
error is corrected and counted. A double-bit error is counted, the data is
used as read, and the stream's next record carries the error flag.

For each sample the correlator needs r(n), r(n-4096), r(n-L) and
r(n-L-4096), where L is the window. The delay line pops sample ``n`` from
the FIFO only when its three reads have returned, and after the pop it
issues the reads for ``n+1`` and then writes r(n). These four accesses have
priority in their macros. The load pass reads each macro on its own in the
free cycles and restores the sample order in a small reorder buffer. The
read of r(n+1-4096) lies in the macro of r(n), and so does the read of
r(n+1-L-4096) when L mod 3 is 0 (as at the reset window of 288) or that of
r(n+1-L) when L mod 3 is 1. That macro is then busy for three of the 8.6
cycles of a sample period, and no macro is busy for more than two when
L mod 3 is 2.

Because the reads take three cycles, the pops of one stream are at least
four core cycles apart. A backlog in the FIFO drains at one sample every
five core cycles (212 Msps) when the macro of r(n) takes three accesses,
and at one every four cycles when L mod 3 is 2. The correlator, the CORDIC
and the delay line are built for the four-cycle spacing, and each also
relies on its producer holding the values it reads later:

* the delay line reads the FIFO word from the cycle it is offered until its
  pop,
* the correlator reads the sample ``smp_r`` between one ``smp_valid`` and
  the next,
* the CORDIC reads each stream's vector in the cycle after its request, and
  requests of one stream are at least four cycles apart.

Simulation assertions at the inputs of the three units check the spacing
and the held values, and a failing one stops the bench run with an error
that names the instance, the signal and the time. They sit under
``ifndef SYNTHESIS``, so the netlists and gate-level simulation carry none.

The error-injection registers select one sample index of one stream. The
write of that sample has its check bits XORed with the mask, so one mask bit
gives a single-bit error and two give a double-bit error without touching
the data.

Correlator
----------

The correlator keeps a product sum P and a power sum E over the last L
samples. Let ``c`` be the number of samples since the correlator's last
restart (``c = 0`` for the first sample after it). For each sample with
a = r(n) and b = r(n-4096):

* entering product: ``pe_re = (aI*bI + aQ*bQ) >>> 14``,
  ``pe_im = (aQ*bI - aI*bQ) >>> 14``, or zero while ``c < 4096``
* entering power: ``we = (aI*aI + aQ*aQ) >>> 14``
* leaving product: the entering product of sample n-L, or zero while
  ``c < 4096 + L``
* leaving power: the entering power of sample n-L, or zero while ``c < L``

P and E add the entering and subtract the leaving terms, so they stay exact
sums over the window. P is held as two 28-bit signed numbers and E as 27
bits unsigned. The correlator's output is valid from ``c = 4096 + L - 1``
on.

The plateau test is the division-free normalized test of "Blind Mode/GI
Detection and Coarse Symbol Synchronization for DVB-T/H", sections II.B and
III.A, with a programmable threshold in place of the fixed 0.707:

* ``p_re = P_re >>> 10``, ``p_im = P_im >>> 10`` (18 bits signed)
* ``e = E >> 10`` (17 bits)
* ``pass = valid and e >= POWER_MIN and 256*(p_re^2 + p_im^2) >= THR*e^2``

The loop also uses ``p_re^2 + p_im^2`` (36 bits) to find the peak.

THR is the square of the threshold in units of 1/256, so the default 128
tests \|P\|/E >= 0.707.

The correlator restarts (sums cleared, ``c = 0``) after a core reset, a FIFO
flush, a configuration apply and a double-bit error on one of its own
reads whose value it uses. The leaving terms of the first L samples are
zero, as in the filling state of the reference, and the loop drops to
acquisition. The correlator counts and flags an error only on a delay-line
read whose value it uses, so an error in a word that it does not use is
neither counted nor flagged.

CORDIC
------

One vectoring CORDIC serves both streams and accepts one vector a cycle.
When both streams present a vector in the same cycle, stream 0 goes first
and stream 1 one cycle later.

1. Normalize: ``b`` is the bit length of ``max(|P_re|, |P_im|)``. If
   ``b < 16`` both parts are shifted left by ``16 - b``, else shifted right
   arithmetically by ``b - 16``, giving x and y.
2. Pre-rotate: if ``x < 0`` and ``y >= 0``, (x, y, z) = (y, -x, 2^26); if
   ``x < 0`` and ``y < 0``, (x, y, z) = (-y, x, -2^26); otherwise
   z = 0.
3. For i = 0 to 15: if ``y >= 0``, x += y >>> i, y -= x_old >>> i,
   z += A(i); else x -= y >>> i, y += x_old >>> i, z -= A(i).
   A(i) = round(atan(2^-i) / 2 pi * 2^28): 33554432, 19808338, 10466182,
   5312797, 2666708, 1334654, 667490, 333765, 166885, 83443, 41722, 20861,
   10430, 5215, 2608, 1304 (and 652, 326 for i = 16, 17, used by the
   twiddle init).
4. The angle is z, wrapped to 28 bits, and the frequency word is
   ``f = z >>> 12``, a 16-bit signed number in units of 2^-28 turn per
   sample (0.458 Hz).

Two dependent micro-rotations do not fit one cycle at LVT, so no stage
waits for its first rotation. The shifted result of the first rotation
equals its terms shifted apart plus the carry out of their low bits, so
both outcomes of the second rotation are each one sum of four terms taken
straight from the stage's inputs, and the sign of the first rotation only
selects between them.

The bit length in step 1 is taken from the ones' complement of each part in
the arbitration cycle, which keeps a negation out of that cycle. That length
is one short only when a part is exactly ``-2^b`` for the length ``b``
found, and the normalization cycle then shifts one bit further.

Tracking loop
-------------

Each loop works in sample indices, so its results do not depend on clock
timing. It has two states, acquisition and tracking, and a lock flag. The
predicted end ``e_k`` is the index of the last sample of symbol k if its
prefix is 288 samples.

With a 288-sample window and the default threshold, the test passes on a
triangle of about 169 samples centred on the end of a symbol with a
288-sample prefix, and on about 233 samples for a 352-sample prefix, whose
flat top of 65 samples ends at the symbol's end. The peak of
``p_re^2 + p_im^2`` marks the end of a short-prefix symbol. The run length
tells the two prefixes apart.

Acquisition. Once the correlator is valid, the loop looks for a run of
passing samples. When a run ends with fewer than ``LONG_MIN`` samples, the
loop takes the first sample of the run with the largest
``p_re^2 + p_im^2`` as the peak ``m``, predicts the next end at
``m + 4384`` and enters tracking with its hit and miss counts at zero and
lock at 0. A longer run is a long-prefix symbol and is passed over.

Tracking. For each symbol the search window is ``e_k - 128`` to
``e_k + 127``. In it the loop counts the passing samples (``count``,
saturating at 255) and finds the first passing sample with the largest
``p_re^2 + p_im^2`` (``pk``). After sample ``e_k + 127``:

* a hit is ``count >= 1``. The prefix is long (352) if
  ``count >= LONG_MIN``. The timing error is ``err = pk - e_k`` for a short
  prefix and 0 for a long one, and the next end is
  ``e_k + 4384 + (64 if long else 0) + (err >>> TSHIFT)``. The miss count
  clears and the hit count rises; at ``LOCK_COUNT`` hits lock is set.
* a miss leaves ``err = 0`` and gives ``e_k + 4384``. The hit count clears
  and the miss count rises; at ``MISS_COUNT`` misses lock clears and the
  loop returns to acquisition from the next sample.

The prefix length is decided for every symbol on its own, so a stream may
mix them. A 0.5 ms NR slot at 30 kHz spacing is 61,440 samples and has one
symbol with a 352-sample prefix followed by 13 with 288. The 64 samples
added after a long symbol put the next prediction on the end of the short
symbol that follows, and a long symbol gives no timing error, so the short
symbols after it keep their timing and frequency words.

For a long prefix ``e_k`` lies 64 samples before the symbol's true end, on
the flat top. Its frequency estimate at ``e_k`` is still over a fully
coherent window, and the transform window ``e_k - 4095`` to ``e_k`` then
starts 64 samples into the prefix, which is a cyclic shift that leaves
every bin power unchanged.

At sample ``e_k`` in tracking, the loop sends P(e_k) to the CORDIC, and the
frequency word ``f_k`` is loaded into the stream's NCO. No filter acts on
it, so each symbol is derotated by its own estimate. The reported
frequency is smoothed: it takes ``f_k`` at the first symbol of a tracking
period and then ``f_rep += (f_k - f_rep) >>> FSHIFT``. The record of
symbol k carries this ``f_rep`` in FREQ_REP, and the ``FREQ`` register takes
it when that record is handed over after sample ``e_k + 127``.

The loop hands the record of symbol k to the record formatter 15 core
cycles after sample ``e_k + 127`` leaves its FIFO. A restart before then
gives no record for that symbol.

Detection conditions
~~~~~~~~~~~~~~~~~~~~

Detection, prefix length and timing are specified for an NR carrier of
about 4,000 RMS per part at 20 dB SNR or better, with the noise spread over
the whole 122.88 MHz band, in two channels: a single path, and two paths
with the second 6 dB below the first and up to 24 samples (195 ns) later.
A fronthaul link carries downlink carriers well above 20 dB, so the figure
leaves a margin for uplink carriers and echoes. The reference model
generates both channels, and its data is drawn once, so the correlation
peak falls where the data puts it and not on the symbol's end.

Once a stream is locked in these conditions, every symbol must meet the
following:

* it is a hit,
* its reported end (``END``, plus 64 for a long prefix) lies within 16
  samples of the symbol's true end, which keeps the transform window inside
  the prefix less the echo,
* its ``LONG`` flag gives its prefix length.

The long prefix is placed as 3GPP TS 38.211, "NR; Physical channels and
modulation", section 5.3.1, places it: at 30 kHz spacing the first symbol
of every 0.5 ms slot has it, so a stream carries one 352-sample prefix
every 14 symbols. The testbench's detection runs use four stimulus starts
spread over a whole symbol period, both channels and whole slots.

Loop latency
~~~~~~~~~~~~

The frequency word of symbol k must reach the NCO within 18 core cycles of
sample ``e_k`` leaving its FIFO, for both streams, also when both last
samples leave in the same cycle. Cycle 0 is the cycle in which the FIFO's
read pointer advances past the sample, and the NCO's frequency register is
loaded by the clock edge at the end of cycle 18 at the latest.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - sample popped, prefetched r(n-4096), r(n-L), r(n-L-4096) ready
   * - 1
     - sample registered by the delay line, entering operands registered
   * - 2
     - entering partial products reduced to two rows, leaving operands
       registered
   * - 3
     - entering products added and scaled, leaving partial products reduced
   * - 4
     - leaving products added and scaled
   * - 5
     - moving sums updated, index compared with ``e_k`` by the loop
   * - 6
     - CORDIC arbitration and bit length (the second stream waits one cycle)
   * - 7
     - normalization to 18 bits and pre-rotation
   * - 8 to 15
     - 16 micro-rotations in eight stages
   * - 16
     - last angle addition and frequency word (a shift by 12)
   * - 17
     - frequency word loaded into the NCO (18 for the second stream)

Each step is the register written at the end of its cycle. The multipliers
start from registers, because a multiplier behind the operand select did not
fit the cycle, and each product takes two cycles. The right operands are
registered as radix-4 Booth digits, so each pair of products takes 17 rows
(18 with its addend). These are reduced to two rows in carry-save form in
six levels, and the carry-propagate add follows in the next cycle.

The correlator asserts ``sum_valid`` in the cycle at whose end it writes the
sums, so the loop compares the index while the sums are updated, and the
CORDIC reads them in the next cycle. The extra multiplier cycle therefore
costs no loop latency, and the second stream's word still arrives in the
last cycle allowed. A simulation of the correlators, loops and CORDIC with
both streams' samples popped in the same cycle gives 17 cycles for stream 0
and 18 for stream 1.

The plateau test and the power sum are not on this path. The power sum is
updated in cycle 6, and the test result reaches the loop seven cycles after
the moving sums, long before the loop needs it at ``e_k + 127``.

NCO and derotation
------------------

The NCO holds the frequency word and a 28-bit phase. Sample ``j`` of the
transform window (``j = 0`` for sample ``e_k - 4095``) has phase
``ph(j) = j*f mod 2^28`` with ``f`` sign-extended, and table index
``p(j) = ((ph(j) + 2^15) >> 16) mod 4096``. The derotated sample is
``x * W^p`` with ``W = exp(-2 pi i / 4096)``.

The NCO keeps the phase of each multiplier lane in carry-save form, so an
advance costs one full-adder level, and resolves the table index over the
next two cycles. The load pass therefore looks up the twiddles of a group
two cycles after it accepts the samples, and the samples wait five cycles
in all before they meet their twiddles. This adds two cycles to every
transform.

Twiddles
--------

A twiddle ``W^e`` for ``e = 0 to 4095`` is ``(c, s)`` with
``W^e = (c - i s) / 32768``. The tables hold ``T(t) = (C(t), S(t))`` for
``t = 0`` to 511, the first octant, and ``t = 512`` (exactly pi/4) is
decoded to the constant (23170, 23170). With octant ``o = e >> 9`` and
``r = e mod 512``, ``t = r`` for even octants and ``512 - r`` for odd ones:

====== ============ ============
octant c            s
====== ============ ============
0      C(t)         S(t)
1      S(t)         C(t)
2      -S(t)        C(t)
3      -C(t)        S(t)
4      -C(t)        -S(t)
5      -S(t)        -C(t)
6      S(t)         -C(t)
7      C(t)         -S(t)
====== ============ ============

The twiddle init computes each entry with an iterative CORDIC in rotation
mode: ``x = 159188``, ``y = 0``, ``z = t * 2^16``, then for i = 0 to 17:
if ``z >= 0``, x -= y >>> i, y += x_old >>> i, z -= A(i); else x += y >>> i,
y -= x_old >>> i, z += A(i). ``C(t) = clamp((x + 4) >>> 3, 0, 32767)`` and
``S(t)`` likewise from y. The values are within one LSB of
``round(32768 cos)``. Table word ``w`` holds entries ``2w`` and ``2w+1`` as
{S(2w+1), C(2w+1), S(2w), C(2w)}, 16 bits each, bit 63 first. Every table
holds the same 256 words.

The two entries of a word are rotated in turns. The barrel shift of a
micro-rotation takes one cycle and its additions the next, while the other
entry is shifted. A word takes 40 cycles, and the tables are full 10,240
cycles after a core reset.

Complex products round half up: for data (a, b) and twiddle (c, s),

* derotation: ``(sat16((a*c + b*s + 2^14) >>> 15), sat16((b*c - a*s + 2^14) >>> 15))``
* butterfly twiddle: ``(sat16((a*c + b*s + 2^16) >>> 17), sat16((b*c - a*s + 2^16) >>> 17))``,
  which also takes the stage's scaling by 1/4

The multiplier Booth-encodes the twiddle as it leaves the table. Each part
of a product is 16 Booth rows with the rounding constant, reduced to four
rows in carry-save form in the first cycle and added in the second, and the
third cycle scales and saturates. The squarers of stage 5 form each bin
power in the same way in two cycles.

Transform
---------

The transform is a 4,096-point decimation-in-frequency radix-4 FFT in six
stages, in place in the working memory, scaled by 1/4 in every stage, so its
output is the DFT divided by 4,096.

A point address ``a`` has base-4 digits d5 (bits 11:10) down to d0
(bits 1:0). Stage ``s`` (0 to 5) works on digit ``j = 5 - s``. For every
value of the other digits, its four inputs ``x_q`` are the points with
``d_j = q`` and ``k = a mod 4^j``:

* ``u0 = x0 + x1 + x2 + x3``
* ``u1 = x0 - i x1 - x2 + i x3``
* ``u2 = x0 - x1 + x2 - x3``
* ``u3 = x0 + i x1 - x2 - i x3``

The sums are exact (18 bits). ``y0 = sat16((u0 + 2) >>> 2)`` for each part,
and in stages 0 to 4 ``y_q`` for ``q = 1, 2, 3`` is ``u_q`` times the
twiddle with ``e = (q * k * 4^s) mod 4096``. Stage 5 needs no twiddle, so
every ``y_q = sat16((u_q + 2) >>> 2)``. Output ``y_q`` replaces the point
with ``d_j = q``. After stage 5 the point at address ``a`` is bin
``f = digit-reverse(a)`` (digits d0 to d5 become f5 to f0).

Working memory mapping
~~~~~~~~~~~~~~~~~~~~~~

A 128-bit word holds the four points with equal digits d5 to d1, point
``d0`` in bits ``32*d0 + 31`` to ``32*d0``. The word lies in bank
``(d5 + d4 + d3 + d2 + d1) mod 4`` at address ``{d4, d3, d2, d1}``, so:

* in stages 0 to 4 the four words that differ only in ``d_j`` lie in four
  different banks. They are read in one cycle, feed four butterflies (one
  per ``d0``) over four cycles through the NUM_CMUL multipliers, and are
  written back in one cycle to the same places. The layout never changes,
  and no bank is read and written in the same cycle.
* in stage 5 each word is one butterfly. The words are read in the order
  ``l = 0`` to 1023 with ``d5 = l[1:0]``, ``d4 = l[3:2]``, ``d3 = l[5:4]``,
  ``d2 = l[7:6]``, ``d1 = l[9:8]``, so consecutive reads fall in
  different banks and word ``l`` gives bins ``l``, ``l + 1024``,
  ``l + 2048`` and ``l + 3072``.

The load pass writes the derotated samples in order, four to a word.

RB power and occupancy
~~~~~~~~~~~~~~~~~~~~~~

Bin ``f`` is subcarrier ``k = f`` for ``f < 2048`` and ``f - 4096``
otherwise. RB ``r`` (0 to 272) covers subcarriers ``12r - 1638`` to
``12r - 1627``; the others are guard bins. The bin power is
``I*I + Q*Q`` (32 bits) and the RB power the sum over its twelve bins
(35 bits).

Stage 5 walks each quarter of the spectrum in bin order, so four running
sums follow the four quarters. An RB that starts in one quarter and ends in
the next (RB 51 at bin 3072, RB 136 across DC at bin 0, RB 221 at bin 1024)
is completed by adding the head, summed at the start of the pass, to the
tail at the end of the previous quarter. Every RB is summed whole before
its occupancy test.

An RB is occupied if its power is at least ``OCC_THR * 8``. Each
accumulator word holds, for one stream and RB, the sum of its RB powers in
bits 47:0 (saturating) and the number of occupied symbols in bits 63:48
(saturating). Stream ``s``, RB ``r`` lies in accumulator macro ``r mod 3``
at word ``91*s + r div 3``; 546 of the 768 words are used.

Slot schedule
~~~~~~~~~~~~~

The working memory holds one symbol, so the two streams take turns. The
transform of stream 0's symbol k is due ``D0 = 32`` cycles after sample
``e_k`` of stream 0 left its FIFO, and stream 1's ``D1 = D0 + T_slot``
after its own. ``T_slot = T_MAX + 2240``, where ``T_MAX`` bounds the
engine's busy time from start to the last accumulator write (8,192 cycles at
NUM_CMUL = 3 and 12,288 at 2, so ``D1`` is 10,464 or 14,560), and 2,240
covers a skew of 256 samples (2,209 cycles) between the streams' symbol
ends plus a bus cycle and the synchronizers' spread.

The slot is decided six cycles after sample ``e_k`` leaves its FIFO, long
before it falls due, so that the record of the symbol can carry the
outcome. If the stream's lock flag is set at that moment, the symbol gets a
reservation of the engine from its due cycle for ``T_MAX`` cycles, unless
that overlaps a reservation already granted or the twiddle tables are not
yet filled; then the symbol is skipped, its record says so and the stream's
skip counter counts it. A symbol that is not locked is not transformed. A
granted transform always runs and finishes, accumulator updates included,
with ``ACC_EN`` and ``OCC_THR`` latched at its start, also when its stream
loses lock or its FIFO is flushed in between.

.. list-table:: Transform time
   :header-rows: 1

   * - Pass
     - NUM_CMUL = 3
     - NUM_CMUL = 2
   * - load and derotate 4,096 samples, less the correlator's slots
     - about 1,640
     - about 2,070
   * - stages 0 to 4 (1,024 butterflies each, 3 twiddles a butterfly)
     - 5,120
     - 7,680
   * - stage 5 with bin powers and RB sums
     - 1,024
     - 1,024
   * - pipeline drain between stages
     - about 100
     - about 100
   * - one symbol
     - about 7,900
     - about 11,200
   * - both streams in a symbol period of 37,818
     - about 15,800
     - about 22,400

The six stages take 6,144 cycles a symbol at NUM_CMUL = 3, or 12,288 for
both streams, which is the requirements' figure of about 12,300. The
workload run prints ``FIGURE butterfly_cycles`` (stages only) and
``FIGURE transform_cycles`` (the engine's busy cycles for both streams'
symbols in one symbol period, read from the status registers).

At NUM_CMUL = 2 stream 1 reads the first sample of its window about 14,600
cycles after the window's end, inside the 17,667 cycles after which the
delay line overwrites it.

Records
-------

A record is two 64-bit beats, identity and timing first, frequency and
quality second with TLAST. The fields are in the interface specification.
The formatter keeps four records, counting the one whose beats are on offer
until its first beat is taken. A record that finds the FIFO full is
dropped whole and counted in ``REC_DROPPED``, and the ``REC_DROP``
interrupt bit is set. When both streams deliver a record in the same cycle
and only one place is free, stream 0's record is kept. The beat on offer
never changes while ``m_rec_tvalid`` is high, and a drop never touches it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 0.9434 ns
     - all processing, records
   * - clk_sample
     - 4.069 ns
     - sample port, FIFO write side
   * - clk_fabric
     - 4.000 ns
     - AHB-Lite, register file, interrupt

The three clocks are asynchronous. The crossings are the two sample FIFOs
(Gray pointers, flush levels), the bridge handshake with held data and its
load levels, the synchronized status levels and the reset ports, which are
also brought to the domains that check for power-up. Each gets a ``set_max_delay``
with ``set_false_path -hold`` in the constraints, never a clock group.

Each domain has its own active-low reset, synchronized by three flops in
its domain and used as a synchronous reset, so every functional flop can be
a scan flop. Clocks run during reset. The look-ahead reset that holds
``s_smp_tready`` and ``ahb_hreadyout`` low in the first reset cycle is taken
from the second stage, because a first synchronizer stage may feed only the
second. A clock gate's enable is ORed with a copy of its domain's reset,
so gated flops see the reset, and each gated unit keeps its control state
on the free-running clock. The copy is a flop beside the gate, loaded from
the synchronizer's second stage, because the gate's clock pin leads its
flops by the depth of the gated tree and the reset net reaches every flop.

A reset of one domain alone does the following:

* core: both FIFOs are flushed, the loops lose lock, the accumulators are
  cleared and the twiddle tables refilled, and the record output stage
  first finishes the beat on offer, closing a cut record with a second beat
  that has TLAST and the abort bit, before it takes the reset. The core's
  copy of the configuration returns to the reset values and is then loaded
  from the register file through the bridge, as an apply that software did
  not write. ``STATUS.CORE_READY`` rises only after the load. The event
  toggles that the fabric edge-detects keep their values, so the reset
  sets no ``IRQ_STATUS`` bit, and an event that flipped a toggle before the
  reset still reaches the fabric.
* sample: ``s_smp_tready`` is low, both FIFOs are flushed and both loops
  drop to acquisition (the flush restarts the correlators). The reset
  returns the overflow toggles to 0, so a stream that has dropped an odd
  number of beats since the previous sample reset sets its ``OVERFLOW`` bit
  in ``IRQ_STATUS`` again.
* fabric: the register file returns to its reset values, ``IRQ_STATUS``
  included, and the core keeps running on its own copy of the
  configuration until software writes and applies a new one or the core is
  reset. The fabric side loads the synchronized toggles during the reset,
  so the reset itself sets no ``IRQ_STATUS`` bit, and an event while it is
  in effect can be lost. The AHB-Lite slave ends a transfer stalled in its data
  phase with ERROR after the reset and any other data phase with OKAY, as
  the interface specification gives.

The core asks for its load with a level that is set by the core reset and
cleared when the copy arrives. The bridge's fabric side sends the load
ahead of every other command and without waiting for ``CORE_READY``. If
the core is reset again after the load request reached it, the core waits
for the request to fall, as after every reset, and reports this with a
second level, on which the fabric side drops the request and sends the load
again.

At power-up all three resets overlap. Each of the core and fabric domains
synchronizes the other two reset ports with a two-flop level synchronizer,
and when its own reset and both others are in effect, the record output
stage, the AHB-Lite data-phase flag and the core's event toggles are
cleared at once. Their deferred
reset cannot be used at power-up because it starts from their own state,
which is random in silicon and unknown in simulation.

A FIFO is flushed by a four-phase handshake. The side in reset raises a
flush level and holds it until the other side echoes it, the other side
clears its pointers, and neither side uses the other's pointer until both
levels are low again. ``s_smp_tready`` is low from the first sample cycle
that sees either reset until the exchange ends, so no port accepts a
transfer while the logic behind it is in reset.

Modes
~~~~~

====== ======= ========= ====================================
Mode   scan_en test_mode clocks
====== ======= ========= ====================================
func   0       0         as above
shift  1       1         every clock port at 100 MHz, its own
====== ======= ========= ====================================

Scan chains stay inside one clock domain, so they need no lockup latches,
and hold at most 800 flops. ``NUM_CHAINS`` is 20. Clock gates are ICG cells
behind ``iqa_clock_gate`` with SE on ``scan_en``. The transform datapath
and squarers, the twiddle init, the CORDIC and the record FIFO are gated.

The chains bound the number of flops. The sample domain holds the two
16-entry FIFOs (1,078 flops, two chains) and the fabric domain 433 flops
(one chain), which leaves 17 chains and at most 13,600 flops for the core
domain. The netlist of run 05 has 12,798 core flops, so a change that adds
more than about 800 core flops needs flops taken out elsewhere.

Budgets
-------

Timing holds at SS, 0.63 V, 100 C with 5% OCV, with 3% of each period as
setup uncertainty (28.3 ps on clk_core) and 8 ps of hold uncertainty, and
hold is also checked at FF. That leaves about 760 ps of logic and wire
between core flops after a scan flop's clock-to-output and setup. An SRAM
read costs about 240 ps with its 10% derate, so every macro input comes
from a register beside it and every read goes straight into a register. The
SRAM wrappers therefore have a read latency of three cycles from request to
registered data.

The ports have these budgets in func: 1.42 ns in and out on the samples,
0.425 ns on the records and 2.2 ns on AHB-Lite and the interrupt, counted
from the mean clock arrival at the port registers. Every port is driven by
BUFx4_ASAP7_75t_L and loaded with 10 fF. All AHB outputs and
``s_smp_tready``, ``m_rec_tvalid``, ``m_rec_tdata`` and ``m_rec_tlast``
come from flops, and no input reaches an output of its interface in the
same cycle, because 2.2 + 2.2 ns exceeds the 4.0 ns period and 0.425 +
0.425 ns plus clock-to-output exceeds 0.943 ns.

SLVT cells are at most 32% of all cells; LVT comes first in the flow's Vt
list. Static IR drop stays within 3% per rail at the workload's power,
counting 4 mW per 2048x39, 5 mW per 256x128 and 2 mW per 256x64 (56 mW for
the sixteen SRAMs). The grid is sized for about 120 mW until the workload
run gives the figure.

Clock tree targets
------------------

Timing is closed with propagated clocks, so the clock tree takes its share
of every period next to the logic. On a path between two flops the tree
costs the launch clock's late arrival over the capture clock's early
arrival, with the part that both clock paths share credited back. This cost
is the path's skew below. The 5% derates make it grow with the insertion
delay, because a pair whose clock paths part at the root pays 10% of the
delay below the root even when the tree is balanced.

On clk_core, 943.4 ps less the 28.3 ps of setup uncertainty, about 70 ps
of clock-to-output of a scan flop and about 20 ps of its setup at SS leaves
about 825 ps, and the logic budget above takes 760 ps of it. The remaining
65 ps (6.9% of the period) is the clock tree's. The targets follow from it:

* The skew on every one of the clock's 2,000 worst setup paths between its
  own registers and macros is at most 65 ps. Clock-gate enables are not
  counted, because an ICG sits high in its tree by design.
* The insertion delay (latest arrival at a register or macro clock pin at
  SS) is at most 650 ps, so that the derates alone cannot use up the 65 ps
  on a pair that parts at the root.
* Every port register lies within 32 ps, half the allowance, of the mean
  arrival at the port registers of its clock, because the port budgets
  count from that mean.

clk_sample and clk_fabric carry the port budgets and short internal paths,
and no logic budget of their own. They are held to the same 6.9% of their
periods.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion delay
     - Skew on setup paths
     - Port register from the mean
   * - clk_core
     - 943.4 ps
     - 650 ps
     - 65 ps
     - 32 ps
   * - clk_sample
     - 4,069 ps
     - 2,800 ps
     - 280 ps
     - 140 ps
   * - clk_fabric
     - 4,000 ps
     - 2,750 ps
     - 275 ps
     - 137 ps

``make check-clocks`` holds the routed database to these targets at SS and
at FF, each corner in its own OpenROAD session that reads the database, its
SPEF from extraction and the mission-mode constraints, with propagated
clocks and the clock uncertainty set to zero so that the skew is the
tree's alone. ``make check-clocks-negative`` runs the SS session with an
insertion target of 50 ps and must fail on every clock.

Run 15's routed database before its ECO (``base/6_final.odb`` with
``base/6_final.spef``; the ECO changes no clock net) meets every target but
the skew of clk_core, which reaches 102.7 ps at SS and 81.9 ps at FF on a
setup path into ``u_fft.x_re[16]``, the earliest sink of the tree, behind
the FFT's clock gate. The median over the 2,000 worst setup paths is 25.2 ps
at SS. The tree is built with ``-no_obstruction_aware`` (``flow/config.mk``),
which took the spread of clk_core's arrivals from 95.2 ps (run 14) to
69.8 ps and its insertion from 440.8 to 408.9 ps, but not the worst skew
(96.5 ps in run 14), because the FFT's gated branch is now the early end.
In ps:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion delay
     - Skew on setup paths
     - Between any two sinks
     - Port register from the mean
   * - clk_core, SS
     - 13,021
     - 339.1 to 408.9
     - 102.7
     - 69.8
     - 2.4
   * - clk_core, FF
     - 13,021
     - 218.3 to 276.6
     - 81.9
     - 58.3
     - 2.4
   * - clk_sample, SS
     - 1,078
     - 172.9 to 195.3
     - 24.3
     - 22.5
     - 12.1
   * - clk_sample, FF
     - 1,078
     - 113.7 to 137.8
     - 19.6
     - 24.1
     - 12.6
   * - clk_fabric, SS
     - 430
     - 133.0 to 147.2
     - 20.2
     - 14.3
     - 7.6
   * - clk_fabric, FF
     - 430
     - 82.9 to 95.7
     - 13.8
     - 12.8
     - 6.5

The clk_core picture (``runs/img/r15_clk_core_latency.png``, from
``flow/draw_clock_latency.py``) shows the latest sinks at the working
memory's SRAM clock pins and at the top of the delay lines' channels, and
the earliest in the FFT's datapath behind its clock gate.

Floorplan
---------

The block is an L: a 1.4:1 box with a notch cut from its north-east corner,
40% of the box's width and 45% of its height. The sample pins sit on the
notch's edges, the record pins on the south edge and AHB-Lite on the west
edge. The two delay lines stand as three pairs of 2048x39 macros each along
the north-west, the working memory's four 256x128 banks sit south of the
notch with their pins facing the butterfly between them, and the
accumulator banks and one twiddle table line the south edge, with the other
twiddle table between the working-memory banks. Every macro
has a 2 um halo, and the notch is a hard placement blockage and a routing
obstruction on M1 to M7.

The RTL is frozen at commit 5526968. Later RTL changes need a reason from a
report, a review or a failing test. The outline follows from 52% starting
utilization on the frozen netlist:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard-cell area
     - 16,038.1 um2
   * - SRAM area (6 x 2048x39, 4 x 256x128, 5 x 256x64)
     - 29,451.0 um2
   * - Core area of the L at 52%
     - (16,038.1 + 29,451.0) / 0.52 = 87,479 um2
   * - Box width and height (die)
     - 391.608 x 279.72 um
   * - Notch (die)
     - 156.654 x 126.36 um, from (234.954, 153.36)
   * - Die area of the L
     - 109,540.6 - 19,794.8 = 89,745.8 um2
   * - Core area of the L (2.16 um inset)
     - 106,659.1 - 19,188.2 = 87,471.0 um2, 52.00% utilized

The box side follows from the core area, the 1.4 ratio and the notch
fractions: the L keeps 1 - 0.40 x 0.45 = 82% of the box, so the core box is
about 87,479 / 0.82 = 106,680 um2, or 386.5 x 276.0 um, which the floorplan
script rounds to the placement grid and widens by the 2.16 um core inset on
each side. ``flow/floorplan.py`` writes these figures to
``build/iqa/floorplan/floorplan.json``, and the floorplan check holds the
placed design to them.

Since commit 6c78e26 synthesis maps small arrays to flops word by word and
keeps the RTL's state encodings (run 11). Its standard-cell area of
15,946.9 um2 gives the same die and notch, at 51.90% starting utilization.
