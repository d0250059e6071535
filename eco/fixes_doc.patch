diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -290,8 +290,12 @@
 Each domain has its own active-low reset port (``rst_core_n``,
 ``rst_sample_n``, ``rst_fabric_n``). You may assert and release them
 asynchronously. Each is synchronized by three flops in its own domain, so a
-reset takes effect at the third rising clock edge at which the port is low
-and ends at the third rising edge at which it is high again.
+sample or fabric reset takes effect at the third rising clock edge at which
+the port is low and ends at the third rising edge at which it is high
+again. A core reset first closes the sample port and takes effect only
+once both sample FIFOs have answered, so ``clk_sample`` must run for it to
+take effect. The interface specification gives its timing in the sections
+Resets and Latencies.
 
 At power-up, hold all three ports low together for at least 8 cycles of the
 slowest clock (about 33 ns) with all clocks running. Only this overlap
@@ -312,21 +316,24 @@
    * - Reset alone
      - At the ports
    * - core
-     - ``s_smp_tready`` falls while both sample FIFOs are flushed. The record
-       port first finishes the beat on offer; a record cut after its first
-       beat is closed by a second beat with TLAST and the ABORT bit. Queued
-       records are lost. Core reads over AHB-Lite end with ERROR until
-       ``CORE_READY`` rises again. The reset sets no ``IRQ_STATUS`` bit,
-       and an event from before it still sets its bit. An ACC_CLEAR still
-       pending ends with the reset's own clear, so ``CTRL.ACC_CLEAR`` reads
-       0 and ``CLEAR_DONE`` is not set, unless the core had not yet taken
-       it. Then it is carried out after ``CORE_READY`` rises.
+     - ``CORE_READY`` falls when the reset is requested, and core reads over
+       AHB-Lite end with ERROR until it rises again. ``s_smp_tready`` falls
+       before the reset takes effect, and both sample FIFOs are flushed.
+       When the reset takes effect, the record port first finishes the beat
+       on offer, and a record cut after its first beat is closed by a second
+       beat with TLAST and the ABORT bit. Queued records are lost.
+       The reset sets no ``IRQ_STATUS`` bit, and an event from before it
+       still sets its bit. An ACC_CLEAR still pending ends with the reset's
+       own clear, so ``CTRL.ACC_CLEAR`` reads 0 and ``CLEAR_DONE`` is not
+       set. Its pass can also end before the reset takes effect, and then
+       ``CLEAR_DONE`` is set. If the core had not yet taken it, it is
+       carried out after ``CORE_READY`` rises.
    * - sample
      - ``s_smp_tready`` is low from the first cycle of the reset until the
-       flush handshake ends. Both streams drop to acquisition. A stream
-       that has dropped an odd number of beats since the previous sample
-       reset sets its ``OVERFLOW`` bit again, so clear ``OVERFLOW0`` and
-       ``OVERFLOW1`` after a sample reset.
+       flush handshake ends. Both streams drop to acquisition. The reset can
+       set ``OVERFLOW0`` or ``OVERFLOW1`` again for a stream that has
+       dropped beats since the previous sample reset, so clear both bits
+       after a sample reset.
    * - fabric
      - ``ahb_hreadyout`` is low. A transfer to the block stalled in its
        data phase ends with ERROR after the reset, and an IDLE data phase
@@ -432,9 +439,10 @@
 122.88 Msps on average and bursts of up to 92 beats. Stream 1's symbol ends
 must lie between 256 samples before and 1,270 samples after stream 0's.
 Beyond that skew the slot schedule can skip one stream's symbol in every
-symbol period. ``s_smp_tready`` falls only while the sample or core domain
-is in reset or a FIFO is being flushed. A beat offered while it is low is
-not taken, so hold the beat. A beat taken while its stream's FIFO is full
+symbol period. ``s_smp_tready`` falls only while the sample domain is in
+reset or a FIFO is being flushed, and every core reset flushes both FIFOs
+before it takes effect. A beat offered while ``s_smp_tready`` is low is not
+taken, so hold the beat. A beat taken while its stream's FIFO is full
 is dropped and sets the stream's OVERFLOW bit.
 
 **Record port.** The block is an AXI4-Stream master that never withdraws a
@@ -588,7 +596,8 @@
 pins, outline and pin order are release 1.0's, and its sign-off
 configuration holds them frozen.
 What changes for you is the loop's behaviour, which shows in the records
-and the status registers:
+and the status registers, the timing of a core reset and the reporting of
+events:
 
 - LONG in a record's first beat comes from the flat-top test of the
   correlation 48 samples after the predicted end, not from the count of
@@ -614,13 +623,15 @@
   and 3 ``clk_fabric`` cycles, before the reset takes effect.
 - Each stream's record drops, lock gains and losses, ECC events and
   overflows each reach ``IRQ_STATUS``, also when two come closer than a
-  fabric cycle.
+  fabric cycle. A double-bit error or an overflow that closely follows
+  another of its stream reaches its bit somewhat later (interface
+  specification, section Latencies).
 - The transform is right when the RTL is built at NUM_CMUL = 3.
 
 No register, field or reset value is added, and the values of the rule
-are fixed in the design. The interface specification in the ECO's copy
-(``eco/rtl.patch`` and ``eco/fixes_doc.patch``) gives the changed field
-descriptions, the reset timing edge by edge and the latencies.
+are fixed in the design. The Damodar-IQA interface specification gives the
+changed field descriptions, and its sections Resets and Latencies give the
+core reset's timing.
 
 Known limits
 ------------
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -116,12 +116,31 @@
 ------
 
 Each reset port is synchronized by three flops in its own clock domain. A
-reset takes effect at the third rising edge of its clock at which the port
-is low, and ends at the third rising edge at which it is high again.
-``s_smp_tready`` and ``ahb_hreadyout`` are low from the first cycle in
-which the reset is in effect, because their flops take the reset one cycle
-early from the second stage. The clocks must run during a reset. What a
-reset of one domain alone does is given in the plan.
+sample or fabric reset takes effect at the third rising edge of its clock
+at which the port is low. ``s_smp_tready`` and ``ahb_hreadyout`` are low
+from the first cycle in which the reset of their domain is in effect,
+because their flops take the reset one cycle early from the second stage.
+The clocks must run during a reset. What a reset of one domain alone does
+is given in the plan.
+
+A core reset takes effect only after the sample port has closed, so it
+needs ``clk_sample`` running, also while the sample reset is in effect. At
+the second rising ``clk_core`` edge at which ``rst_core_n`` is low, the
+core requests its reset and lowers the ready level behind
+``STATUS.CORE_READY``. At the next edge both sample FIFOs start a flush.
+Each FIFO closes its write side at the third rising ``clk_sample`` edge
+after that, and ``s_smp_tready`` falls as the first of them closes. The
+core reset takes effect at the third rising ``clk_core`` edge after both
+have closed. Each of these steps takes one edge more when a synchronizer's
+first stage settles late. A flush already in progress serves the core
+reset too. If that flush is already ending, a new one follows it. When
+the core sees its reset with both other resets, as at power-up, the core
+reset takes effect no earlier than 24 ``clk_core`` cycles after that.
+
+A reset ends at the third rising edge of its clock at which the port is
+high again. The core reset lasts at least one ``clk_core`` cycle. If it has
+not taken effect by the second of those edges, as after a short pulse on
+``rst_core_n``, it lasts exactly one cycle.
 
 At power-up the three reset ports must be low together for at least 8
 cycles of the slowest clock (about 33 ns) with all clocks running. The
@@ -138,11 +157,13 @@
 up to one beat a cycle. ``s_smp_tuser[1]`` marks the first sample of a
 frame; it is carried through the FIFO and is not used further.
 
-``s_smp_tready`` is high except while either the sample or the core domain
-is in reset or a FIFO flush is in progress. A beat offered while
-``s_smp_tready`` is low is not taken. A beat that is taken while its
-stream's FIFO is full is dropped; the stream's overflow status bit is then
-set until it is cleared by writing 1 to it in ``IRQ_STATUS``.
+``s_smp_tready`` is high except while the sample domain is in reset or a
+FIFO flush is in progress. A core reset starts with a flush and takes
+effect only after ``s_smp_tready`` has fallen (see Resets), and the flush
+discards the beats in both FIFOs. A beat offered while ``s_smp_tready`` is
+low is not taken. A beat that is taken while its stream's FIFO is full is
+dropped; the stream's overflow status bit is then set until it is cleared
+by writing 1 to it in ``IRQ_STATUS``.
 
 A backlog in a FIFO drains at one sample every five core cycles (212 Msps)
 at the reset window, which is faster than a stream's 122.88 Msps but slower
@@ -202,9 +223,10 @@
 Unnamed bits are 0. A record that finds the record FIFO full is dropped and
 counted in ``REC_DROPPED``.
 
-A core reset while beat 0 is on offer or has been taken without its second
-beat keeps the output stage running until that beat is taken and a closing
-beat (ABORT, TLAST) follows it. A beat 1 already on offer is simply
+The record port runs as usual until the core reset takes effect (see
+Resets). A core reset that then finds beat 0 on offer, or taken without its
+second beat, keeps the output stage running until that beat is taken and a
+closing beat (ABORT, TLAST) follows it. A beat 1 already on offer is simply
 finished. The stage then takes the reset, and records queued behind it are
 lost. Records made after the reset wait in the FIFO behind the closing
 beat. When all three resets are in effect together, as at power-up, the
@@ -491,12 +513,31 @@
      - 23 ``clk_core`` cycles, and 5 more for each earlier sample of the
        stream still in its FIFO
    * - an event's bit in ``IRQ_STATUS``
-     - the core or sample clock edge of the event
-     - 4 ``clk_fabric`` cycles (``irq`` one cycle later)
+     - the core or sample clock edge of the event, with no reset before
+       the bit is set
+     - 4 ``clk_fabric`` cycles (``irq`` one cycle later), and 14 more
+       ``clk_core`` cycles for ECC0 and ECC1 or 3 more ``clk_sample``
+       cycles for OVERFLOW0 and OVERFLOW1
    * - ``CTRL.APPLY`` reads 0
      - the end of the write's data phase, with ``CORE_READY`` high
      - 6 ``clk_fabric`` cycles, or 15 while an ACC_CLEAR is on its way to
        the core
+   * - ``STATUS.CORE_READY`` reads 0
+     - the first rising ``clk_core`` edge at which ``rst_core_n`` is low
+     - 2 ``clk_core`` cycles and 3 ``clk_fabric`` cycles
+   * - ``s_smp_tready`` low
+     - the first rising ``clk_core`` edge at which ``rst_core_n`` is low,
+       with no flush in progress
+     - 2 ``clk_core`` cycles and 4 ``clk_sample`` cycles
+   * - the core reset in effect, and with it the record port's deferred
+       reset
+     - the first rising ``clk_core`` edge at which ``rst_core_n`` is low,
+       with no flush in progress, and not with both other resets
+     - 6 ``clk_core`` cycles and 4 ``clk_sample`` cycles
+   * - the core reset in effect, with both other resets asserted with it
+     - the last of the three first rising edges, each in its own clock, at
+       which a reset port is low
+     - 28 ``clk_core`` cycles
    * - ``STATUS.CORE_READY`` reads 1
      - the end of a core reset, with the fabric out of reset
      - 10,241 ``clk_core`` cycles and 3 ``clk_fabric`` cycles
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -791,38 +791,54 @@
 
 The three clocks are asynchronous. The crossings are the two sample FIFOs
 (Gray pointers, flush levels), the bridge handshake with held data and its
-load levels, the synchronized status levels and the reset ports, which are
-also brought to the domains that check for power-up. Each gets a ``set_max_delay``
-with ``set_false_path -hold`` in the constraints, never a clock group.
+load levels, the synchronized status levels and event toggles, and the
+reset ports, which are also brought to the domains that check for
+power-up. Each gets a ``set_max_delay`` with ``set_false_path -hold`` in
+the constraints, never a clock group.
 
 Each domain has its own active-low reset, synchronized by three flops in
 its domain and used as a synchronous reset, so every functional flop can be
-a scan flop. Clocks run during reset. The look-ahead reset that holds
-``s_smp_tready`` and ``ahb_hreadyout`` low in the first reset cycle is taken
-from the second stage, because a first synchronizer stage may feed only the
-second. A clock gate's enable is ORed with a copy of its domain's reset,
-so gated flops see the reset, and each gated unit keeps its control state
-on the free-running clock. The copy is a flop beside the gate, loaded from
-the synchronizer's second stage, because the gate's clock pin leads its
-flops by the depth of the gated tree and the reset net reaches every flop.
+a scan flop. Clocks run during reset. The sample and fabric resets are the
+third stage of their synchronizers. Their look-ahead reset, which holds
+``s_smp_tready`` and ``ahb_hreadyout`` low in the first reset cycle, is
+taken from the second stage, because a first synchronizer stage may feed
+only the second. In the core domain the second stage only requests the
+reset. The core reset is a flop loaded from the core's look-ahead reset,
+which is the request once both sample FIFOs report their write sides
+closed (see the flush exchange below).
+
+The clock gates are all in the core domain. A gate's enable is ORed with a
+copy of the core reset, so gated flops see the reset, and each gated unit
+keeps its control state on the free-running clock. The copy is a flop
+beside the gate, loaded from the core's look-ahead reset, so it is high in
+exactly the cycles of the core reset. The gate needs a copy of its own
+because its clock pin leads its flops by the depth of the gated tree and
+the core reset net reaches every flop.
 
 A reset of one domain alone does the following:
 
-* core: both FIFOs are flushed, the loops lose lock, the accumulators are
-  cleared and the twiddle tables refilled, and the record output stage
-  first finishes the beat on offer, closing a cut record with a second beat
-  that has TLAST and the abort bit, before it takes the reset. The core's
-  copy of the configuration returns to the reset values and is then loaded
-  from the register file through the bridge, as an apply that software did
-  not write. ``STATUS.CORE_READY`` rises only after the load. The event
-  toggles that the fabric edge-detects keep their values, so the reset
-  sets no ``IRQ_STATUS`` bit, and an event that flipped a toggle before the
-  reset still reaches the fabric.
+* core: the request starts a flush of both FIFOs and lowers the core's
+  ready level, so ``STATUS.CORE_READY`` falls and core reads end with ERROR
+  from then on. The reset takes effect once both FIFOs report their write
+  sides closed, and a request that ends sooner is held and gives exactly
+  one cycle of reset. While the reset waits, the flush does not restart the
+  loops, because a restart would drop a lock and flip its toggle. The reset
+  then clears the loops' lock and the accumulators and refills the twiddle
+  tables, and the record output stage first finishes the beat on offer,
+  closing a cut record with a second beat that has TLAST and the abort bit,
+  before it takes the reset. The core's copy of the configuration returns
+  to the reset values and is then loaded from the register file through the
+  bridge, as an apply that software did not write. ``STATUS.CORE_READY``
+  rises only after the load. The event toggles that the fabric edge-detects
+  keep their values and their held events, so the reset sets no
+  ``IRQ_STATUS`` bit, and an event from before the reset still reaches the
+  fabric.
 * sample: ``s_smp_tready`` is low, both FIFOs are flushed and both loops
   drop to acquisition (the flush restarts the correlators). The reset
-  returns the overflow toggles to 0, so a stream that has dropped an odd
-  number of beats since the previous sample reset sets its ``OVERFLOW`` bit
-  in ``IRQ_STATUS`` again.
+  returns the overflow toggles to 0 and discards a held overflow. A stream
+  whose overflow toggle is left at 1 therefore sets its ``OVERFLOW`` bit in
+  ``IRQ_STATUS`` again, and an overflow in the last sample cycles before the
+  reset can go unreported.
 * fabric: the register file returns to its reset values, ``IRQ_STATUS``
   included, and the core keeps running on its own copy of the
   configuration until software writes and applies a new one or the core is
@@ -846,14 +862,65 @@
 stage, the AHB-Lite data-phase flag and the core's event toggles are
 cleared at once. Their deferred
 reset cannot be used at power-up because it starts from their own state,
-which is random in silicon and unknown in simulation.
-
-A FIFO is flushed by a four-phase handshake. The side in reset raises a
-flush level and holds it until the other side echoes it, the other side
-clears its pointers, and neither side uses the other's pointer until both
-levels are low again. ``s_smp_tready`` is low from the first sample cycle
-that sees either reset until the exchange ends, so no port accepts a
-transfer while the logic behind it is in reset.
+which is random in silicon and unknown in simulation. For the same reason
+each sample FIFO starts a fresh flush exchange from a known state when the
+core sees its own reset request and both other resets. This start is taken
+from the request, because the core reset waits for the exchange.
+
+A FIFO is flushed by a four-phase exchange that its core side drives. The
+core side raises its flush request on a core reset request or when the
+sample side asks for a flush, as a sample reset does. The sample side
+echoes the request, and from the edge at which the echo rises its write
+side is closed, its write pointer is held at 0 and ``s_smp_tready`` is low.
+The core side clears its read pointer once it sees the echo, and it drops
+its request once it has seen the echo and no core reset request is left.
+Neither side uses the other's pointer until both levels are low again. A
+FIFO reports its write side closed while its request is up and the echo is
+seen, and the core reset takes effect only then, so no beat is taken while
+the core is in reset. The fresh exchange that all three resets start can
+follow an exchange that was ending, whose echo is still seen but will
+fall. That fall reaches the core side within 4 ``clk_sample`` and 3
+``clk_core`` cycles (19.1 ns), so for 24 ``clk_core`` cycles after all
+three resets are first seen, or after they were last seen, a FIFO does not
+report its write side closed unless it already did. At power-up the core
+reset then takes effect about 26 ns after the three resets, within the
+33 ns that they must overlap. In a sample reset ``s_smp_tready`` is low from the first reset
+cycle, and it stays low until the exchange ends.
+
+Events reach ``IRQ_STATUS`` as toggles. An event flips a toggle in its own
+domain, and the fabric side synchronizes the toggles and sets the bit when
+one of them changes. Two flips of one toggle within a few fabric cycles can
+cancel before the fabric samples them, so events of one bit that can come
+close together have toggles of their own or are spaced. An overflow or a
+double-bit error that comes before the spacing is over is held and flips
+the toggle once it is over, so the events in that time give one flip.
+
+.. list-table::
+   :header-rows: 1
+
+   * - ``IRQ_STATUS`` bit
+     - Toggles
+     - Flips of one toggle
+   * - LOCK0, LOCK1
+     - two per stream, one for gains and one for losses, which can be one
+       cycle apart
+     - a symbol apart or more
+   * - OVERFLOW0, OVERFLOW1
+     - one per stream, in the sample domain
+     - at least 4 ``clk_sample`` cycles apart
+   * - ECC0, ECC1
+     - one per stream
+     - at least 16 ``clk_core`` cycles apart
+   * - SKIP0, SKIP1
+     - one per stream
+     - one per locked symbol at most
+   * - REC_DROP
+     - two, one per stream, because the streams' drops can be one cycle
+       apart
+     - a symbol apart or more
+   * - CLEAR_DONE
+     - one
+     - one per clear pass
 
 Modes
 ~~~~~
