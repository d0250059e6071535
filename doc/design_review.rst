Design review
=============

The plan was reviewed before design work against the requirements, by
working concrete cases through it. Each finding below was shown with a
failing case and the plan was fixed. Findings 23 to 28 came later and
concern the RTL and the testbench. The last column names the testbench run
(``+test=NAME``, with ``+case=CASE`` for the directed runs) or the flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A load pass that reads the three delay-line macros in lockstep
       collides with the correlator's write and reads, takes about 1,778
       cycles, and leaves stream 1's slot taken at a skew of 208 samples.
       Giving the load priority instead overflows the 16-entry FIFO in 138
       cycles.
     - serious
     - The correlator's four accesses have priority in each macro, the load
       reads each macro on its own into a reorder buffer, and the load pass
       is taken as about 1,620 cycles in the slot schedule.
     - ``workload`` (both streams locked, overflow status clear,
       transform_cycles printed), ``skew`` with stream 1 256 samples late
       and early, no skipped symbol, and ``skew_over`` at 400 samples, where
       symbols must be skipped
   * - 2
     - A filter on the frequency word keeps history, so a 6 kHz offset is
       over-corrected, and the first locked symbol after a step is
       derotated by a stale estimate (inter-carrier interference near
       -11 dB).
     - serious
     - The frequency word is the symbol's own angle shifted by 12 with no
       filter state. Smoothing applies only to the reported frequency.
     - ``freq_step``: the symbol after the step gives the model's RB powers
   * - 3
     - A 64-bit accumulator word read as two halves mixes two symbols when
       an update falls between the reads (0xFFFF_FFF0 read low, then +0x40,
       reads back 0x1_FFFF_FFF0).
     - serious
     - A low-half read fetches the whole word in one macro access, and the
       bridge holds the upper half for the following high-half read.
     - ``rb_edges``: every low-high pair read during the updates equals
       the word after a whole number of symbols (the occupancy count in the
       high half changes with every symbol)
   * - 4
     - A CORDIC that serves one vector at a time delivers stream 1's word
       at cycle 21, or 25 when both last prefix-copy samples leave together.
     - serious
     - A pipelined CORDIC that accepts a vector every cycle, with one cycle
       of arbitration in the 18-cycle budget.
     - the loop-latency measurement of both streams with both samples
       popped in the same cycle (not visible at the ports); ``workload``
       with skew 0 checks the derotation of both streams
   * - 5
     - The plan's transform count (about 17,400 cycles for both streams)
       disagreed with the requirements' 12,300.
     - serious
     - Bin powers and RB sums fused into the sixth stage; 12,300 counts the
       six stages alone. The bench prints butterfly_cycles and
       transform_cycles.
     - ``workload`` figures, stated in the README against the requirements
   * - 6
     - RB 136 covers bins 4090 to 4095 and 0 to 5, so a pass in bin order
       tests occupancy on two half sums.
     - minor
     - Every RB is summed whole before its test; the heads of RBs that
       cross a quarter of the output order are held until their tails.
     - ``rb_edges`` (RBs 51, 136, 221)
   * - 7
     - The twiddle table has no entry for exactly pi/4, which W^512,
       W^1536 and odd-octant phases need.
     - minor
     - Index 512 decodes to the constant 23,170.
     - every transform compared with the model (stage 0 uses W^512)
   * - 8
     - A 3-cycle core reset clears the FIFO's read pointer while the write
       side still holds 13 samples, so 13 old samples are replayed; a late
       clear of the write pointer jumps its Gray code by more than one step.
     - serious
     - A four-phase flush handshake, and ``s_smp_tready`` low from either
       reset until it ends.
     - ``reset_core`` (3 core cycles) and ``reset_sample`` (1 sample cycle)
       in mid-traffic, checked against the model
   * - 9
     - A read waiting on the bridge when the core is reset never gets its
       acknowledge, and a fabric reset ends a data phase with OKAY and a
       lost write.
     - serious
     - A waiting access ends with ERROR when the core's ready level falls;
       the core ignores a request already high after its reset until it
       sees it low; during a fabric reset ``ahb_hreadyout`` is low and the
       stalled access ends with ERROR.
     - ``reset_core`` (outstanding accumulator read), ``protocol`` (fabric
       reset in a data phase), and an access in the first cycle after each
       reset
   * - 10
     - A core reset drops TVALID without a handshake under back-pressure,
       and the sink builds a three-beat packet from two records.
     - serious
     - The record output stage finishes the beat on offer and closes a cut
       record with TLAST and the abort bit before it takes the reset.
     - ``reset_core`` with ``m_rec_tready`` low after the first beat and the
       bench's AXI4-Stream checker
   * - 11
     - After a window change from 288 to 352, 64 samples are subtracted
       twice and the moving sums stay 64 terms short; a fabric reset or a
       double-bit error leaves them wrong too.
     - serious
     - A correlator restart that clears the sums and refills without a
       leaving term on each such event; the core keeps its own copy of the
       configuration through a fabric reset.
     - ``window_change``, ``protocol`` (fabric reset while locked) and
       ``ecc``, each checked against the model
   * - 12
     - Flops behind a closed clock gate never see the synchronous reset, so
       ``m_rec_tvalid`` stays unknown and the twiddle init may never start.
     - serious
     - Each gate's enable is ORed with its domain's reset, and control
       state stays on the free-running clock.
     - the four-state reset simulation and gate-level simulation from
       random and all-ones starts
   * - 13
     - A skew guard of 2,209 cycles leaves 0.7 cycles at a skew of 256
       samples once a bus cycle and the synchronizers are counted.
     - minor
     - A guard of 2,240 cycles.
     - ``skew`` at 256 samples both ways
   * - 14
     - Losing lock during the power pass leaves part of a symbol in the
       accumulators.
     - minor
     - A started transform always finishes, with lock and thresholds
       latched at its start, and its samples stay in the delay line through
       a flush.
     - ``reset_sample`` in the middle of a transform, accumulators checked
       against the model
   * - 15
     - With all four working-memory banks facing west, 798 nets cross the
       first bank on M6, about 95% of its tracks over 84 um.
     - serious
     - The datapath sits in the middle of the bank row, the west banks are
       mirrored to face it, and M6 carries no grid straps over the banks.
     - run 08: global routing with no overflow, detailed routing with no
       marker, and the congestion and wire-density pictures of the bank
       row in its record
   * - 16
     - Two dependent CORDIC micro-rotations take about 795 ps against a
       760 ps budget.
     - minor
     - The second rotation is computed for both signs and selected by the
       first.
     - routed timing at SS: the CORDIC's worst endpoint has 30.5 ps of
       slack in run 08, whose record shows the path
   * - 17
     - A grid sized for the SRAMs' 56 mW alone reaches about 3.8% of drop
       once the logic is counted.
     - minor
     - The grid is sized for about 120 mW until the workload gives the
       figure.
     - the static IR drop check at the workload's power: 1.86% on VDD and
       2.34% on VSS at 134.8 mW in run 08

   * - 18
     - Mixed prefixes in one stream. A 0.5 ms slot at 122.88 Msps is one
       symbol with a 352-sample prefix and 13 with 288. A loop that always
       added 4,384 samples would take the long symbol's angle and start its
       transform 64 samples early, and the short symbols after it would
       carry up to 64 products of non-prefix samples.
     - serious
     - None needed. The loop decides the prefix for every symbol from the
       passing count and adds 64 after a long one, with no timing error.
       The plan now says that a stream may mix the two.
     - ``freq_step``, whose stream 1 carries whole slots with 352-sample
       prefixes on symbols 3 and 17 and 13 of 288 between (lock held, every
       record's LONG, frequency and timing as the model gives, and the next
       END 4,448 samples after a long symbol)
   * - 19
     - Apply in acquisition. A plateau threshold too high for the signal is
       applied, and the stream stays in acquisition. If an apply waited for
       a symbol boundary, the corrected threshold would never be taken.
     - serious
     - None needed. The bridge takes an apply at once in any state of the
       loops. The interface specification now says so.
     - ``power_min`` (PLATEAU_THR 255 with POWER_MIN 0x1FFFF gives no record
       and no lock, then the case's thresholds are applied in acquisition
       and both streams lock). THR alone cannot stop a signal at 30 dB SNR.
   * - 20
     - Configuration after a core reset alone. Non-default thresholds and
       windows are applied and ``rst_core_n`` is pulsed. The core's copy
       returns to the reset values while the registers still read back the
       programmed ones, and nothing sends them again.
     - serious
     - The core reset sets a load level. The bridge sends the registers'
       current values ahead of any other command, and ``CORE_READY`` rises
       only after the load. A core reset during the load makes the fabric
       side drop the request and send it again.
     - ``reset_core`` on the case ``resets``, which sets WINDOW 320,
       PLATEAU_THR 144, POWER_MIN 24, LOCK_COUNT 1 and OCC_THR 0x2000 (no
       apply after the core reset, the registers read back, and records,
       lock after one hit and accumulators as the model gives)
   * - 21
     - Power-up state of the record output and the AHB flag. The record
       output stage defers its reset to finish the beat on offer, so random
       power-up state can offer a random beat, or a TLAST beat without
       ABORT. In four-state simulation the unknown state blocks its own
       reset. The AHB slave took a low ``ahb_hready`` in the reset's last
       cycle as a stalled access, which ends an idle data phase with ERROR
       when the interconnect's HREADY comes from this slave.
     - serious
     - All three resets must overlap at power-up. The core and fabric
       domains synchronize the other two reset ports and clear the output
       stage and a new AHB data-phase flag at once when all three are in
       effect. Open transfers are finished only when a domain is reset
       alone.
     - ``make check-reset-x`` (four-state, every flop unknown), the
       power-up check at the start of every bench run (outputs idle with
       ``m_rec_tready`` low), and ``reset_core`` for a core reset alone
       with a beat on offer
   * - 22
     - Record FIFO full. With both streams locked and ``m_rec_tready`` low
       for four symbol periods, eight records meet a four-record FIFO.
     - minor
     - The new record is dropped whole and counted in ``REC_DROPPED``
       with the ``REC_DROP`` interrupt, and the beat on offer does not
       change. Two drops of the two streams a few core cycles apart gave
       one short pulse of a shared toggle, which the fabric can miss (F3
       below), so release 1.1 has one drop toggle a stream. The plan now counts the record on offer as
       one of the four until its first beat is taken, so four of the eight
       are dropped when the hold begins with no record partly taken.
     - ``protocol`` (``m_rec_tready`` low for four symbol periods, eight
       records, the four oldest kept intact and in order, four dropped and
       counted with ``REC_DROP`` set, and the waiting beat unchanged)
   * - 23
     - Clock-gate enables and the core reset. Each gate's enable took the
       core reset from the net that reaches all core flops, while a gate's
       clock pin sits about 350 ps ahead of its flops. Before repair the
       enables missed setup by up to 235 ps (run 07) and met only through
       the buffering that repair added to the reset net.
     - minor
     - Each gate registers the core reset in a flop of its own beside it,
       loaded from the synchronizer's second stage, so the copy is high in
       exactly the cycles of the core reset. Synthesis keeps the ten copies
       apart.
     - ``make check-reset-x`` (every gate's enable known at each rising
       edge once the reset has settled, ten gates watched, and unknown
       enables in its negative run with the core reset left high),
       gate-level simulation from random and all-ones starts, and the
       enables' timing in run 14
   * - 24
     - Core reset after an interrupt event. The core reset cleared the lock,
       ECC, skip, record-drop and clear toggles, so a toggle left at 1 by
       an earlier event fell to 0, and the fabric's edge detector set a
       false ``IRQ_STATUS`` bit.
     - serious
     - The toggles hold their values through a core reset alone and are
       cleared only when all three resets overlap, as at power-up. An event
       from before the reset keeps its edge.
     - ``+test=reset_events +case=events``: a core reset after a clear
       pass, after a sample overflow, after a double-bit error and after
       lock, skip and record drop, each with ``IRQ_STATUS`` cleared before
       it. No bit may rise, and each event must set its bit again after
       the reset.
   * - 25
     - Fabric reset on a bus with this slave alone, where ``ahb_hready`` is
       ``ahb_hreadyout``. The slave took the low ``ahb_hready`` of the
       reset's last cycle for a stalled access, so every fabric reset ended
       with one ERROR response.
     - serious
     - The data-phase flag of finding 21 (commit e9c35b7). Only a transfer
       to the slave that is still stalled in its data phase ends with
       ERROR. An IDLE data phase, or one addressed to another slave, ends
       with OKAY and no wait state from the first cycle after the reset.
     - ``+test=fabric_single +case=resets +single_slave``: fabric resets
       between transfers, with an IDLE transfer held through the reset,
       with a write waiting, during a core read (ERROR, then OKAY for the
       next transfer) and three back to back. The bus monitor fails on any
       wait state or ERROR in an IDLE data phase, and ``IRQ_STATUS`` must
       stay 0.
   * - 26
     - Sample spacing. The correlator, CORDIC and delay line assume each
       stream's samples at least four core cycles apart and producers that
       hold their values, and nothing checked this. Checked at the five
       cycles that the correlator's comment claimed, the ``power_min`` run
       failed. Its delay line pops four cycles apart, and at that spacing
       the power sum took the next sample's clear and leave controls and
       the loop read the next sample's magnitude and index.
     - serious
     - The power sum takes its controls with the product sums' update, and
       the magnitude and index are registered in the cycle before
       ``test_valid``, so the correlator keeps up with samples four cycles
       apart. Simulation assertions at the inputs of the three units check
       the spacing and the held values.
     - the assertions, in every RTL bench run, and
       ``+test=backlog +case=resets`` (backlogs of 32 beats behind a
       stopped core clock and a core reset released into full FIFOs,
       records and accumulators checked against the model)
   * - 27
     - Detection on real data. Every case's symbols were redrawn until the
       correlation peak fell exactly on the symbol's last sample and each
       long prefix counted long, so no run showed detection as a carrier
       gives it, and the plan named no channel or SNR.
     - serious
     - The plan gives the detection conditions (20 dB SNR or better, one
       path or a second path 6 dB down and 24 samples late, timing within
       16 samples, the right prefix length on every symbol), and directed
       cases are drawn once, with no redraw. These runs show that the
       prefix decision by run length (``LONG_MIN``) does not meet the
       conditions. That is not fixed.
     - ``+test=detect +case=detect_offset_a`` and
       ``+test=detect +case=detect_offset_b`` (four stimulus starts,
       30 dB, one path), ``+test=detect +case=detect_two_path`` (20 dB,
       echo), ``+test=detect +case=detect_snr`` (20 dB, one path) and
       ``+test=detect +case=detect_slots`` (20 dB, whole slots). Only
       ``detect_snr`` passes (below).
   * - 28
     - Surviving mutants 15 and 20. Mutant 15 holds bit 34 of the RB power
       at 1 where the accumulator's adder forms its carries, which changes
       a sum only once the stored word has passed 2^34. Mutant 20 holds the
       sign bit of the rounded sine at 1 in the twiddle init's test against
       32,767, which only switches off the sine's upper clamp.
     - minor
     - For mutant 15, a case whose accumulated power passes 2^34. Mutant
       20 is left as it is. The twiddle init has no input and fills the
       same 512 entries after every core reset, and the largest sine among
       them is 23,135 (t = 511), so the clamp never acts and no test can
       tell the mutant from the design.
     - ``+test=rb_full +case=rb_full`` for mutant 15 (a full-scale tone in
       RB 147 takes its sum past 2^34 after about 13 transforms and adds
       to it twice more). Nothing reaches mutant 20.
   * - 29
     - Setup at SS on the routed database. Run 12 missed by 9.4 ps after
       its ECO, behind a select signal that placement buffered to 174 loads
       and in the correlator's second adder row, while the flow, repairing
       to no margin on its own wire estimate, read 17 ps better than
       extraction.
     - serious
     - Select copies in the RTL (FFT, correlator, CORDIC), Booth rows in
       the correlator, the fast corner's wire RC fitted to extraction
       (run 13) and a setup repair margin of 10 ps in the flow.
     - run 14: +10.1 ps at global route, +24.0 ps extracted before the
       ECO, +25.1 ps in sign-off at SS
   * - 30
     - Hold at FF below the SRAMs' clock buffers. The ECO added a buffer to
       each SRAM's clock after routing and timed its wires without
       parasitics, so its hold view read 39 ps better than sign-off's, and
       scan hops across clock leaves made most of the tree stage's 10,966
       hold buffers.
     - serious
     - The SRAMs' clock buffers are built in the clock tree stage, so that
       routing and extraction see the whole tree and the ECO changes no
       clock net, and the scan chains are restitched leaf by leaf after
       the tree.
     - run 14: 4,801 hold buffers at the tree stage, 105 in the ECO,
       +2.1 ps in sign-off at FF. Run 15 (tree built without obstruction
       awareness): 6,933 at the tree stage, 34 in the ECO, and -7.2 ps in
       sign-off at FF on four write-data inputs of ``u_dline_1.u_bank_0``,
       whose clock was joined to the leaf of its nearest flop, on another
       branch than its write-data registers (ECO view +4.0 ps); not met.
       Joining each SRAM to the leaf of its own registers instead, tried
       on run 15's placed database, made the hold miss before repair worse
       (-170 ps against -102 ps) and was not kept. Run 16 found the cause
       of the gap: a buffer that the ECO inserts splits a net whose
       extracted wire stays on the part that keeps the name, so the ECO
       timed the paths it mended about 20 ps too slow (+19.2 ps in its
       view, -1.7 ps in sign-off at FF). Run 17 runs the ECO again on the
       first pass's extraction (4 hold buffers, one flop upsized): hold
       +3.7 ps at FF in sign-off, met. Run 18, a clean build of the same
       flow, repeats it (SIGNOFF PASS with ``--release``)
   * - 31
     - RTL comparison on the final netlist. Run 12's final netlist failed
       the comparison (629 registers) while its synthesized netlist passed.
       Run on run 12's database alone, the comparison passes; in the full
       run its first reading of the RTL ran out of time on a full machine.
     - serious
     - Sign-off's tools get eight times their usual time (patience 8;
       32 in run 15 changed nothing).
     - run 15: every stage's database of run 14 passes the comparison run
       alone (``--only rtl``), the final one included; inside whole runs
       at 8, 10 and 12 threads and patience 8 and 32 the check abandons
       its first reading of the RTL after about 45 minutes and fails on
       its optimised reading. Runs 16 and 17 (the same command version,
       12 checks at a time on a faster machine): the check passes inside
       the whole run, and the 'tool:' row is removed. ``make
       check-rtl-equiv`` proves the synthesized netlist equal to the RTL
       on its own (16,316 compare points)
   * - 32
     - Run time. Run 12 took 5 hours 36 minutes, 107 minutes of it in three
       tries of the ECO's routing.
     - minor
     - Routing of the ECO in the router's incremental mode, and a base
       flow that meets setup, so that the ECO is small (106 cells in run
       14, against 536).
     - run 14: the make reached sign-off after 4 hours 7 minutes, and the
       whole run took over 5 hours 40 minutes. Run 15: the views built
       three at a time in 5.5 minutes (24 in run 14), the ECO's routing
       took 49 minutes in three tries (DRT-1231 twice, on scan pins 7.5
       and 22.7 um from the nearest changed cell); not met. Run 16, a
       clean build on an idle machine: sign-off began after 2 hours 17
       minutes, the ECO's routing took 65 minutes in six tries (five
       DRT-1231 stops, two on the pins of run 15), and sign-off took 39
       minutes. Run 17's second ECO pass took 35 minutes, 25 of them
       routing in two tries. Run 18, one clean ``make signoff`` with both
       passes: 2 hours 50 minutes to the end of the own checks, and 29
       minutes for ``signoff run --release``; met
   * - 33
     - Clock tree figures. Insertion and skew were read from the estimate
       with the platform's mean resistance, against a bar of 75% of the
       period.
     - minor
     - Targets from the timing budget in the plan (65 ps of skew on the
       worst setup paths, 650 ps of insertion, 32 ps of port-register
       spread on clk_core), held by ``make check-clocks`` on the extracted
       routed database, one corner a session.
     - run 14: insertion and port spread met, skew 96.5 ps at SS before
       the ECO. Run 15 (``-no_obstruction_aware``): arrivals spread over
       69.8 ps instead of 95.2, insertion 408.9 ps, skew 102.7 ps at SS
       into the FFT's gated branch; not met

The function sign-off of commit d4edb67 (``signoff run signoff/iqa.toml
--only lock,design,bench,coverage,mutants``) ran every bench run named
above on the RTL of that commit. Lock, design and bench pass. The bench
check passes 17 of 17 items, the twelve runs of the main bench among them,
in 48 s of simulation against the 40 s aimed at (transform_cycles 21,697,
butterfly_cycles 17,534). Coverage and mutants also run the two extra
benches. The sample-FIFO overflow bench passes, and five of the nine
directed runs pass: ``+test=reset_events +case=events``,
``+test=fabric_single +case=resets +single_slave``, ``+test=backlog
+case=resets``, ``+test=detect +case=detect_snr`` and ``+test=rb_full
+case=rb_full`` (RB 147 at 1.16 x 2^34 after 15 transforms). Four detection
runs fail, and both checks stopped with an error at the first of them. In
each failing run a stream has one locked record with the wrong prefix
length and its END is about 64 samples off, against the limit of 16.
Records and accumulators equal the model's in every one of them, so the
RTL follows the plan, and the prefix decision by run length misses the
detection conditions.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run
     - SNR
     - Failure
   * - ``+test=detect +case=detect_offset_a``
     - 30 dB
     - stream 0: a 288-sample prefix counted 190 at ``LONG_MIN`` 190 and
       reported long, END 64 samples off (1 of 4 locked records)
   * - ``+test=detect +case=detect_offset_b``
     - 30 dB
     - stream 0: a 352-sample prefix counted 189 and reported short,
       64 samples off. Stream 1: a 288-sample prefix counted 197 and
       reported long, 63 samples off (1 of 4 locked records each)
   * - ``+test=detect +case=detect_two_path``
     - 20 dB
     - stream 1: a 288-sample prefix counted 208 with the echo 24 samples
       late and reported long, 68 samples off (1 of 4 locked records)
   * - ``+test=detect +case=detect_slots``
     - 20 dB
     - stream 0: a 288-sample prefix counted 193 and reported long,
       63 samples off (1 of 15 locked records). Every slot's long prefix
       was found on both streams.

Commit 966c7a2 moves these four runs to ``make check-detection``, which
builds the main bench with the project's own SRAM models and fails on each
of them with the figures above. Each stands in ``tb/pending`` under its
run's name, with its figure, until the prefix decision is improved;
``check-detection`` passes while every failing run is listed there and
fails on an unlisted failure or a listed run that passes. The function
sign-off of commit 966c7a2 then judged coverage and mutants on the
remaining runs. Coverage passes (lines 98.6% and branches 96.6% by the
main bench alone). Mutants pass with 86.7% of the 30 drawn mutants and
75.0% of the 20 control mutants caught by the main bench alone, against
bars of 26 and 14. With the extra benches, 27 of 30 and 15 of 20 are
caught, mutant 15 among them (by ``rb_full``). The survivors are 6, 20 and
28 of the first draw and 90, 96, 100, 101 and 104 of the control draw.

The mutated RTL that the mutants check built in that run was simulated
again on ``+test=rb_full +case=rb_full`` with mutant 15 switched on. It
fails on RB 147 of stream 0 (power 88,569,340,659 against 19,849,863,923),
so ``rb_full`` catches the mutant. On the same commit ``make
check-loop-latency`` gives 17 cycles for stream 0 and 18 for stream 1 with
both last samples leaving in the same cycle, and ``make check-reset-x``
passes with ten gates watched and no unknown enable. The negative targets
of both checks fail as they should.

Gate-level simulation has not run on the RTL of these changes. It passed
in run 08 (all 12 bench runs from three random starts and from all ones,
on the synthesized and on the final netlist), in run 09, the ECO stage on
run 08's database, and in run 12 (24 of 24 items), a clean build of commit
7b87bde with the synthesis of commit 6c78e26. Findings 15, 16 and 17 point
to run 08's records. Run 09 routed again with no router marker and gave
the same static drop (1.86% on VDD, 2.34% on VSS, at 134.9 mW), and run
12 read 1.86% and 2.34% again.

Prefix-decision ECO
-------------------

The plan with the ECO's loop rule (``eco/plan.patch``: the flat-top test at
``e_k + 48``, acquisition from runs of at least ACQ_MIN samples, lock from
settled short hits within LOCK_ERR that are not flat at ``e_k + 32``, and
unlock on a short hit more than UNLOCK_ERR off with its correction held)
was reviewed against the requirements in the same way, with the patched
reference model in a scratch copy. Cases worked: acquisition from 32 cuts
of a symbol period, long prefixes first after lock and after acquisition,
misses and reacquisition, both streams closing in one cycle, frequency and
timing steps, correlator restarts at eight points of a locked symbol, and
register, WINDOW and THR values away from their defaults. No RTL of the
ECO existed yet, so the last column names the run or test that must cover
each finding. None of them has run on the ECO's RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - To be covered by
   * - E1
     - The interface specification has no field or reset value for
       LONG_THR, ACQ_MIN, LOCK_ERR and UNLOCK_ERR. With LONG_THR in bits
       15:8 of LONG_MIN, the cases' write of LONG_MIN = 190 sets it to 0,
       and in the model 16 streams then never lock.
     - serious
     - Make the four values constants, since no measurement needs them
       programmable, or give them one new register inside the present
       decode (0x0014 to 0x001C). The interface gives LONG_MIN as the
       acquisition bound only, LOCK_COUNT as a count of settled short
       hits, and the held correction in the step rule.
     - register reset and read-back in the testbench; ``check_slot``
       against the new step rule
   * - E2
     - A 288-sample prefix followed by a weaker symbol is called long,
       because the next symbol's 48 samples add little to E. Open loop at
       the true end: 5 and 15 of 66 called long (one and two paths) with
       the next symbol 6 dB weaker, 66 of 66 when it is silent. Release
       1.0's count test is worse.
     - moderate
     - Normalize the flat-top test by the larger of the two power sums of
       the window (a second power sum in the correlator), or state in the
       detection conditions that LONG is not specified for a symbol
       followed by one 6 dB or more weaker.
     - a directed case with a silent symbol after a short one, against
       the model
   * - E3
     - At WINDOW other than 288 the short prefix's peak has a plateau of
       ``|WINDOW - 288| + 1`` samples, so settled hits rarely fall within
       LOCK_ERR: 25 and 38 transforms at 256, 28 and 76 at 320, against
       182 and 170 at 288 (8 streams a channel).
     - moderate
     - Specify lock, the prefix decision and the detection conditions at
       WINDOW 288, or give the reason for accepting the loss.
     - a bench run at WINDOW 320 with data drawn once
   * - E4
     - The study's compares of ``window_err`` against sign-extended
       LOCK_ERR and UNLOCK_ERR unlock on every short hit for fields of 128
       to 255.
     - moderate
     - Zero-extend both fields.
     - a bench run with LOCK_ERR 200 and UNLOCK_ERR 255 against the model
   * - E5
     - The rule does not sit in the loop alone: the flat-top test needs
       ``e^2`` from the correlator, registered with ``test_mag``, and
       programmable values need the register file, the configuration
       vector, apply and the core-reset load.
     - moderate
     - List every touched unit in the plan, clear ``settled`` on
       ``rst || drop``, and set the new fields away from reset in the
       ``resets`` case.
     - ``+test=reset_core +case=resets``; the four-state reset check
   * - E6
     - The patched model fails its own test (``no_slot_overlap_in_workload``
       expects 12 transforms and gets 10, since each stream locks one
       record later), ``rb_full`` never locks, and the bench's
       ``check_lock_count`` and ``check_slot`` follow release 1.0's rule.
     - moderate
     - Change the expectation with its reason, rebuild ``rb_full`` from
       symbols with their own prefixes, rewrite both bench checks, and
       carry the new values in ``case.txt``.
     - ``model/test_model.py`` and the bench on the regenerated cases
   * - E7
     - LONG_MIN now bounds acquisition only, and a short prefix's run
       grows as THR falls: at THR 90, 7 and 4 of 8 streams never lock.
     - minor
     - State that LONG_MIN must exceed the short-prefix run at the THR in
       use, and that a THR above LONG_THR makes every pass flat.
     - model runs over THR
   * - E8
     - The new values at 0 or crossed: LONG_THR 0 never locks, UNLOCK_ERR
       0 gives 14 and 6 transforms, ACQ_MIN at or above LONG_MIN gives no
       record.
     - minor
     - If programmable, let 0 act as the reset value, as a count of 0
       acts as 1 in LOCK_CFG, and state that ACQ_MIN must be below
       LONG_MIN.
     - a register test that writes 0
   * - E9
     - A locked loop misses a long prefix. The miss steps 4,384, the next
       symbol is 64 samples early, its error clears lock and holds the
       correction, so the symbol after it is 64 early too. Lock returns
       seven symbols later.
     - minor
     - State it in the plan, or apply the correction on the first short
       hit after a miss.
     - a model run with one long prefix replaced at equal power
   * - E10
     - The plan does not say that a miss leaves the settled flag, and the
       two test samples are 64 core cycles apart with a sample backlog,
       not 138.
     - minor
     - Add both to the tracking loop's description.
     - a property that a miss leaves ``settled`` unchanged
   * - E11
     - With the echo at -3 dB (outside the conditions), 31 of 24,916
       locked records fail by 17 to 22 samples. At -6 dB none fail.
     - minor
     - None inside the conditions. Record the -3 dB figure as the margin.
     - model runs at -3 and -6 dB
   * - E12
     - The study's RTL form needs about 157 flops a stream, which the
       routed database's chains must take within 800 flops each.
     - minor
     - Give the count in the plan and the chains that take the new flops;
       fixed values save about 90.
     - the scan shift check on the ECO's netlist
   * - E13 to E21
     - Acquisition from pieces of a run, long prefixes after lock and
       acquisition, misses with MISS_COUNT 3, both streams in one cycle,
       frequency and timing steps, correlator restarts at eight points,
       the index matches of ``e_k + 32`` and ``e_k + 48`` near the 32-bit
       wrap (2,149,560 pairs), the loop latency and the record fields were
       worked and hold in the model.
     - none
     - None.
     - the bench's four stimulus starts, ``freq_step``, ``reset_core``,
       ``ecc`` and ``make check-loop-latency`` on the ECO's RTL

The model and plan patches now carry the fixes of E1 (the four values
and both test samples are constants, with no register), E2 (the flat-top
test divides by the larger of the two power sums), E3 (the rule is
specified at WINDOW 288), E6 (``eco/model_test.patch``), E7, E9 and E10.
``python3 eco/prefix_study.py --seed 301`` on the patched model gives no
wrong and no far locked symbol.

The RTL and bench patches (``eco/rtl.patch``, ``eco/bench.patch``) take
the rest as follows:

- E4: the error's size is an unsigned 8-bit value, so an error of -128
  counts as 128, and the compares are against fixed values, so no field
  can be sign-extended. The bench's lock replay checks every record's LOCK
  bit and step against the plan's rule.
- E5: ``settled`` clears on ``rst`` and ``drop`` and at acquisition, and
  the new values need no register, configuration bit or core-reset load.
  ``+test=reset_core +case=resets`` passes on the copy, and so does the
  four-state reset check (``make prefix-eco-check-reset-x``).
- E8: no longer applies, since the values are fixed. The ``protocol`` run
  still checks that the unused addresses 0x0014 to 0x001C answer ERROR.
- E12: the ECO adds 204 flops (102 a stream), and the physical ECO
  stitches each ahead of the nearest flop of a clk_core chain with room
  under 800; ``make prefix-eco-check-scan`` shifts every chain of the
  ECO's database.

Two findings of this review are not covered by a bench run. No run misses
a long prefix on a locked stream (E9), since ``detect_miss`` switches off
short symbols only, and the core reset in ``detect_reset`` comes at one
point of a symbol, where the review worked eight.

Faults found in release 1.0's RTL
---------------------------------

These faults were found after release 1.0 by working cases at the ports
and at NUM_CMUL = 3. They are mended in release 1.1 (``eco/fixes_rtl.patch``),
and each has a run on the patched copy that passes and a run of the same
bench on release 1.0's RTL that must fail (the ``-release`` targets).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Core reset while the sample port streams. The sample side learned
       of the reset only from the flush request that the core raised once
       the reset had taken effect, so ``s_smp_tready`` stayed high for two
       to four sample cycles with the core in reset, and the beats taken
       then were discarded without an index or OVERFLOW (17 beats in five
       resets of 40 core cycles).
     - serious
     - The reset synchronizer's second stage only requests the core reset.
       The FIFOs raise their flush requests on it, and the reset takes
       effect once both write sides have closed the port, for a request of
       any width (a short one gives one cycle of reset). When all three
       resets start a fresh exchange, a FIFO waits 24 core cycles before it
       reads the acknowledge as the answer, since one left from an exchange
       that was ending can still fall.
     - ``make prefix-eco-check-reset-stream`` and its ``-release`` run.
       Its resets include all three asserted while the flush exchange of a
       sample reset alone ends, at 16 offsets up to the port's opening
   * - F2
     - Transform at NUM_CMUL = 3. A group was written 8 + Phases cycles
       after its read, which is a multiple of Phases when Phases is 4, so
       the write took the banks in the cycle of a later group's read and
       every accumulator word was wrong.
     - serious
     - The write comes one cycle later when Phases divides 8, with lane 0
       of each bank held for that cycle, and a simulation assertion in the
       working memory fails on a bank read and written in one cycle. The
       NUM_CMUL = 2 netlist of the FFT is unchanged.
     - ``make prefix-eco-check-num-cmul-3`` (the design's runs with the
       RTL built at NUM_CMUL = 3, accumulators compared with the model) and
       its ``-release`` run
   * - F3
     - ``REC_DROP`` after drops of both streams 4 or 5 core cycles apart.
       One toggle served both streams, so two drops made a pulse shorter
       than a fabric cycle, which the event synchronizer missed in about
       6% of such pairs. Lock gains and losses, the ECC events of one load
       and overflows of one stream can come as close.
     - serious
     - One drop toggle a stream, each synchronized and ORed into
       ``REC_DROP``. Lock gain and loss flip separate toggles, and the ECC
       and overflow toggles flip at least 16 core cycles and 4 sample
       cycles apart, holding the events in between.
     - ``make prefix-eco-check-rec-drop`` and its ``-release`` run
   * - F4
     - A listed miss waived its whole check. With the clock check's row
       for clk_core's skew, a build whose insertion or port registers
       missed their targets, or whose skew grew past the listed figure,
       still passed the project's checks, and a listed detection run
       passed however many of its records were wrong.
     - serious
     - A row of ``tb/pending`` names one figure of one check and the
       value up to which it is waived (``tb/listed_misses.py``). Every
       other figure, an error that names no figure and a row whose figure
       is met fail the check, and the sign-off scripts pass no failing
       check.
     - ``make test-listed-misses`` (21 fixed logs and lists, 15 of which
       must fail) and ``make check-detection`` on release 1.0's RTL (the
       listed figures, met exactly). ``make check-clocks`` has run only on
       release 1.0's base variant, before its ECO passes (run 22), where
       clk_core's skew of 102.7 ps at SS was over the listed 102.1 ps and
       failed the check
