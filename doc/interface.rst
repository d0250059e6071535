Damodar-IQA interface
=====================

This is what you see of the block at its ports and registers. Formats and
algorithms are in the Damodar-IQA plan, and numbers given here are not
repeated there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_sample
     - in
     - 1
     -
     - sample clock, 245.76 MHz
   * - rst_sample_n
     - in
     - 1
     - async
     - sample reset, active low
   * - clk_fabric
     - in
     - 1
     -
     - fabric clock, 250 MHz
   * - rst_fabric_n
     - in
     - 1
     - async
     - fabric reset, active low
   * - s_smp_tdata
     - in
     - 32
     - sample
     - I in 15:0, Q in 31:16
   * - s_smp_tuser
     - in
     - 2
     - sample
     - bit 0 stream, bit 1 frame start
   * - s_smp_tvalid
     - in
     - 1
     - sample
     -
   * - s_smp_tready
     - out
     - 1
     - sample
     - from a flop
   * - m_rec_tdata
     - out
     - 64
     - core
     - record beat, from flops
   * - m_rec_tlast
     - out
     - 1
     - core
     - second beat of a record
   * - m_rec_tvalid
     - out
     - 1
     - core
     -
   * - m_rec_tready
     - in
     - 1
     - core
     -
   * - ahb_hsel, ahb_haddr[15:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0], ahb_hready
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - fabric
     - from flops
   * - irq
     - out
     - 1
     - fabric
     - level, from a flop
   * - scan_en, test_mode
     - in
     - 1
     - any
     - 0 in func, 1 in shift
   * - scan_in, scan_out
     - in, out
     - 20
     - shift
     - scan chains

Resets
------

Each reset port is synchronized by three flops in its own clock domain. A
reset takes effect at the third rising edge of its clock at which the port
is low, and ends at the third rising edge at which it is high again.
``s_smp_tready`` and ``ahb_hreadyout`` are low from the first cycle in
which the reset is in effect, because their flops take the reset one cycle
early from the second stage. The clocks must run during a reset. What a
reset of one domain alone does is given in the plan.

At power-up the three reset ports must be low together for at least 8
cycles of the slowest clock (about 33 ns) with all clocks running. The
record output stage and the AHB-Lite response are cleared at once only
when they see all three resets in effect, because a reset of their own
domain alone is deferred to finish an open transfer. Without that overlap
``m_rec_tvalid`` can come up high and offer a random beat.

Sample port
-----------

Each beat carries one sample of the stream named by ``s_smp_tuser[0]``.
The two streams are interleaved, each at 122.88 Msps, so the port runs at
up to one beat a cycle. ``s_smp_tuser[1]`` marks the first sample of a
frame; it is carried through the FIFO and is not used further.

``s_smp_tready`` is high except while either the sample or the core domain
is in reset or a FIFO flush is in progress. A beat offered while
``s_smp_tready`` is low is not taken. A beat that is taken while its
stream's FIFO is full is dropped; the stream's overflow status bit is then
set until it is cleared by writing 1 to it in ``IRQ_STATUS``.

A backlog in a FIFO drains at one sample every five core cycles (212 Msps)
at the reset window, which is faster than a stream's 122.88 Msps but slower
than the port. You must therefore send no more than 92 beats of one stream
in any 184 consecutive ``clk_sample`` cycles. This allows 122.88 Msps for
each stream on average and bursts of up to 92 beats of one stream. Beyond
it, beats are dropped with OVERFLOW.

The symbol ends of stream 1 must lie between 256 samples before and 1,270
samples after those of stream 0, counted in samples of one stream at the
port. Beyond that skew the transform slots of the two streams can overlap,
and the slot schedule can then skip one stream's symbol in every symbol
period.

Record port
-----------

The record port is an AXI4-Stream master. ``m_rec_tvalid`` stays high until
the beat is taken, and the data does not change while it waits. A record is
two beats, the second with ``m_rec_tlast``. Records of the two streams
leave in the order in which their search windows close; stream 0 goes first
when both close in the same cycle.

Beat 0, identity and timing:

====== ========== =====================================================
Bits   Field      Meaning
====== ========== =====================================================
63:32  END        predicted end ``e_k`` (sample index of the stream)
31:16  NUMBER     record number of the stream, from 0 after a core reset,
                  counting dropped records too
11     ECC        a double-bit error was read in this stream since the
                  previous record
10     SKIPPED    locked, but the engine was busy
9      XFORM      the symbol's transform was granted a slot; a granted
                  transform always runs
8      HIT        the plateau was found in the search window
7      LONG       the prefix was 352 samples
6      LOCK       lock after this symbol
0      STREAM     stream number
====== ========== =====================================================

Beat 1, frequency and quality, with TLAST:

====== ========== =====================================================
Bits   Field      Meaning
====== ========== =====================================================
63     ABORT      1 only in a closing beat after a core reset, whose other
                  bits are 0
55:40  ERR        timing error (peak offset), signed, saturated to 16
                  bits
39:32  COUNT      passing samples in the search window
31:16  FREQ_REP   smoothed frequency, signed
15:0   FREQ       frequency word of this symbol, signed
====== ========== =====================================================

Unnamed bits are 0. A record that finds the record FIFO full is dropped and
counted in ``REC_DROPPED``.

A core reset while beat 0 is on offer or has been taken without its second
beat keeps the output stage running until that beat is taken and a closing
beat (ABORT, TLAST) follows it. A beat 1 already on offer is simply
finished. The stage then takes the reset, and records queued behind it are
lost. Records made after the reset wait in the FIFO behind the closing
beat. When all three resets are in effect together, as at power-up, the
stage is cleared at once. ``m_rec_tvalid`` falls and no closing beat is
sent.

The record FIFO holds four records, and the record whose beats are on offer
counts as one of them until its first beat is taken. A record that finds
the FIFO full is dropped whole, so no beat of it reaches the port. While
``m_rec_tready`` is held low for four symbol periods with both streams
locked, from a point at which no record has been partly taken, eight
records are produced, four are kept and four are dropped.

AHB-Lite port
-------------

The slave takes 32-bit accesses (``ahb_hsize = 2``) to word-aligned
addresses. Any other size, an unaligned address or an unmapped address ends
with the two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high). Writes to read-only registers are
ignored and end with OKAY. Unnamed register bits read 0 and ignore writes.

Register reads take one wait state and writes none. An IDLE or BUSY
transfer to the slave, and a transfer with ``ahb_hsel`` low, end their data
phase with OKAY and no wait state, so ``ahb_hready`` may be tied to
``ahb_hreadyout`` on a bus with this slave alone. A read that follows a
write to the same register returns the written value of its fields. Reads
of core registers and accumulators go through the bridge to the core clock
domain, and ``ahb_hreadyout`` is low until the data is back (see
Latencies).

If the core is in reset or not ready (``STATUS.CORE_READY`` low), a core
read ends with ERROR. That includes a read already waiting on the bridge
when the core's ready level falls. After its reset the core ignores a
request that is already raised until it has seen it dropped.

During a fabric reset ``ahb_hreadyout`` is low. A transfer to the slave is
in its data phase from its address phase (``ahb_hsel``, ``ahb_htrans`` NONSEQ
or SEQ and ``ahb_hready`` high) until ``ahb_hready`` is high again, and the
slave remembers this through a fabric reset. If such a transfer is still
stalled in the reset's last cycle, the slave ends it with ERROR and never
with OKAY. Any other data phase that the low ``ahb_hreadyout`` stalled, an
IDLE one or one addressed to another slave, ends with OKAY in the first
cycle after the reset, also when ``ahb_hready`` is ``ahb_hreadyout``. The
first access after a reset is taken normally. After a power-up reset (all
three resets together) no transfer is open.

Register map
------------

Configuration registers are in the fabric domain. The core works on its own
copy of the registers and fields marked (config), which is loaded from them
when you write 1 to ``CTRL.APPLY`` and after every core reset. The apply is
taken at once in any state of the loops, also while a stream is in
acquisition and finds no symbol, and it restarts both correlators, so both
streams return to acquisition.

After a core reset the core asks the bridge for the registers' current
values, applied or not, and ``STATUS.CORE_READY`` stays low until it has
them. An APPLY written before the core reset takes effect is carried out by
this load. A later APPLY, and an ACC_CLEAR, written while ``CORE_READY`` is
low are carried out after it rises. A fabric reset returns the registers
to their reset values but leaves the core's copy as it was, so a later core
reset loads the reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4951_4101
     - block identity
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0100
     - 0 APPLY (write 1, reads 1 until the core has taken the copy),
       1 ACC_CLEAR (write 1, reads 1 until the clear pass ends),
       8 ACC_EN (config)
   * - 0x0008
     - STATUS
     - RO
     - 0
     - 0 CORE_READY, 1 LOCK0, 2 LOCK1, 3 TRACK0, 4 TRACK1, 5 BUSY
       (transform engine)
   * - 0x000C
     - IRQ_STATUS
     - W1C
     - 0
     - 0 LOCK0 changed, 1 LOCK1 changed, 2 OVERFLOW0, 3 OVERFLOW1,
       4 ECC0 double-bit error, 5 ECC1, 6 SKIP0, 7 SKIP1, 8 REC_DROP,
       9 CLEAR_DONE
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - one enable per IRQ_STATUS bit; ``irq = |(IRQ_STATUS & IRQ_ENABLE)``
   * - 0x0020
     - WINDOW
     - RW (config)
     - 288
     - 8:0 correlator window L, used as 32 if below 32 and 352 if above
   * - 0x0024
     - PLATEAU_THR
     - RW (config)
     - 128
     - 7:0 THR
   * - 0x0028
     - POWER_MIN
     - RW (config)
     - 16
     - 16:0 POWER_MIN
   * - 0x002C
     - LONG_MIN
     - RW (config)
     - 190
     - 7:0 LONG_MIN
   * - 0x0030
     - LOCK_CFG
     - RW (config)
     - 0x0000_2132
     - 3:0 LOCK_COUNT, 7:4 MISS_COUNT, 11:8 TSHIFT, 15:12 FSHIFT
       (a count of 0 acts as 1)
   * - 0x0034
     - OCC_THR
     - RW (config)
     - 0x0000_1000
     - 31:0 occupancy threshold
   * - 0x0038
     - ECC_INJ_CTRL
     - RW (config)
     - 0
     - 6:0 MASK (set at most two bits), 8 STREAM
   * - 0x003C
     - ECC_INJ_INDEX
     - RW (config)
     - 0
     - 31:0 sample index whose write gets MASK XORed into its check bits

The per-stream core registers sit at ``0x0100 + 0x40*s`` and are read
through the bridge.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Meaning
   * - 0x00
     - RECORDS
     - records produced
   * - 0x04
     - TRANSFORMS
     - transforms granted
   * - 0x08
     - SKIPS
     - symbols skipped for a busy engine
   * - 0x0C
     - ECC_CORRECTED
     - reads that found a single-bit error
   * - 0x10
     - ECC_DETECTED
     - reads that found a double-bit error
   * - 0x14
     - FREQ
     - smoothed frequency, sign-extended
   * - 0x18
     - LAST_END
     - predicted end of the last record
   * - 0x1C
     - XFORM_CYCLES
     - busy cycles of the last transform, start to last accumulator write
   * - 0x20
     - BFLY_CYCLES
     - cycles of its six stages
   * - 0x24
     - SAMPLES
     - the write counter ``n`` (not cleared by a FIFO flush)

``0x0180`` is ``REC_DROPPED``, records dropped for a full FIFO. These
registers all clear on a core reset. RECORDS, TRANSFORMS, SKIPS, the two
ECC counters, SAMPLES and REC_DROPPED are 32-bit counters that wrap, and
XFORM_CYCLES and BFLY_CYCLES hold their counts in bits 15:0. The reads of
one correlator sample count once in the ECC counters, however many of them
found an error.

Accumulators
------------

Stream ``s``, RB ``r`` is read at ``0x1000 + 8*(273*s + r)``: bits 31:0 at
the word's address and bits 63:32 at the next. A read of the low half
fetches the whole 64-bit word in one macro access and the bridge holds the
upper half. The next read, if it is of the high half of the same word,
returns the held copy, so a low-high pair never mixes two symbols. A high
half read at any other time fetches the word anew.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - accumulator read and an update of the same word
     - the read returns the word before or after the update, never a mix;
       which one is free
   * - accumulator read and a clear pass
     - the read returns the word before or after it was cleared
   * - ``ACC_CLEAR`` while a transform updates the accumulators
     - the clear pass waits for the update pass to end, so that symbol's
       contribution is cleared too
   * - update pass due while a clear pass runs
     - the update waits for the clear pass to end
   * - ``APPLY`` while a transform runs
     - the transform finishes with the values latched at its start; both
       correlators restart at once
   * - apply written again before the core took the first
     - the second write is ignored while ``CTRL.APPLY`` reads 1
   * - transform due while the engine is busy
     - the symbol is skipped and counted, its record has SKIPPED
   * - both streams' vectors reach the CORDIC together
     - stream 0 first, stream 1 one cycle later, both within 18 cycles
   * - record FIFO full
     - the new record is dropped and counted
   * - sample taken while its FIFO is full
     - the sample is dropped and OVERFLOW set
   * - ECC injection index reached
     - the write of that sample has MASK XORed into its check bits once;
       set MASK to 0 to stop further injections at later wraps of the
       index
   * - core reset during a core read on the bridge
     - the read ends with ERROR
   * - fabric reset during a data phase of the slave
     - ``ahb_hreadyout`` low during the reset, then ERROR
   * - fabric reset during an IDLE data phase or none
     - ``ahb_hreadyout`` low during the reset, then OKAY in the first cycle
       after it
   * - core reset while the core's load is on the bridge
     - the load is sent again after the reset
   * - fabric reset while the core's load is on the bridge
     - the core gets either the values from before the fabric reset or the
       reset values, never a mix
   * - ``APPLY`` or ``ACC_CLEAR`` written just before a fabric reset
     - it may be carried out or lost, and its ``CLEAR_DONE`` may be set
       after the reset
   * - core reset while the fabric is in reset
     - the core runs on the reset values of its copy, and
       ``STATUS.CORE_READY`` rises only after the fabric reset has ended and
       the load is done

After a core reset the core is not ready until the twiddle tables are
filled (10,240 cycles), the accumulators are cleared (256 cycles) and the
configuration is loaded (about 20 fabric cycles, in parallel with the
tables). ``STATUS.CORE_READY`` then rises.

Latencies
---------

The table gives upper bounds. They hold for any phase between the clocks,
with one extra cycle allowed at each synchronizer for a first stage that
settles late.

.. list-table::
   :header-rows: 1

   * - Result
     - Counted from
     - At most
   * - beat 0 of a record on the port (``m_rec_tvalid``)
     - the ``clk_sample`` edge that takes the beat carrying sample
       ``e_k + 127``, with ``m_rec_tready`` high
     - 23 ``clk_core`` cycles, and 5 more for each earlier sample of the
       stream still in its FIFO
   * - an event's bit in ``IRQ_STATUS``
     - the core or sample clock edge of the event
     - 4 ``clk_fabric`` cycles (``irq`` one cycle later)
   * - ``CTRL.APPLY`` reads 0
     - the end of the write's data phase, with ``CORE_READY`` high
     - 6 ``clk_fabric`` cycles, or 15 while an ACC_CLEAR is on its way to
       the core
   * - ``STATUS.CORE_READY`` reads 1
     - the end of a core reset, with the fabric out of reset
     - 10,241 ``clk_core`` cycles and 3 ``clk_fabric`` cycles
   * - ``s_smp_tready`` high
     - the end of a sample or core reset alone, with no flush in progress
       when it began
     - 9 ``clk_sample`` cycles
   * - wait states of a core read
     - its data phase
     - 10 ``clk_fabric`` cycles (9 for a core register), and 10 more for
       each APPLY or ACC_CLEAR written before it and not yet taken by the
       core

An event is counted from the edge at which a stream's lock changes, a beat
or a record is dropped, ``SKIPS`` or ``ECC_DETECTED`` counts, or a clear pass
writes its last word.
