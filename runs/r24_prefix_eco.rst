Run 24: the ECO built again with every mend
===========================================

Run 24 built the ECO from synthesis to views on release 1.0's final
database, with the edit of commit 0b4f44b and a mend of the sample FIFO
for all three resets asserted while a flush exchange ends (commit d0a49c1).
The build is of commit d0a49c1, and later commits change only documents
and the own checks. The database of release 1.0 is run 23's.

The sample FIFO with all three resets
-------------------------------------

With all three resets requested, each FIFO forces its flush request high
at once, so that power-up starts a fresh exchange from a known state. When
an exchange was ending at that moment, its acknowledge was still seen, the
FIFO reported its write side closed on it, and the core reset took effect
while the write side reopened for a few sample cycles. The reset_stream
run now adds a sample reset alone followed by all three resets at 16
offsets from 13.8 to 20.8 ns after its end (the port opens 20.36 ns
after). On the unmended copy 10 of the 16 fail::

   [130.154 us] s_smp_tready back 20.360 ns after a sample reset ends
   FAIL [132.218 us] s_smp_tready high in a core cycle in which the core reset is in effect
   ...
   [248.751 us] all three resets 18.002 ns after a sample reset: SAMPLES 1189/1188, ...

A first mend held the request low until the old acknowledge had fallen.
It passed the reset_stream run, but the four-state power-up check failed
with ``m_rec_tvalid`` unknown to its end: from an unknown or random
ending state it added a whole exchange, and the core reset took effect
after the 33 ns in which the three resets must overlap, so the record
stage was never cleared. The mend that was built keeps the forced request
and doubts the acknowledge instead: for 24 core cycles after all three
resets are first seen, or last seen, a FIFO reports its write side closed
only if it already did. Any fall of an acknowledge left from an ending
exchange reaches the core within 4 sample and 3 core cycles (19.1 ns).
The history is a shift register, so it is known from power-up without a
reset, and synthesis shares one between both FIFOs (266 new registers
against run 23's 240).

.. list-table::
   :header-rows: 1

   * - Check on the patched copy
     - First mend
     - Mend built
   * - reset_stream, 26 resets
     - pass
     - pass
   * - four-state power-up (settled at 32.5 ns)
     - fail, ``m_rec_tvalid`` unknown to the end
     - pass, ``m_rec_tvalid`` known at 26 ns
   * - the design's 12 bench runs
     - not run
     - pass

The edit
--------

The patch has 797 changed and 266 new registers, 10,314 cells added and
5,214 removed. The edit of 0b4f44b unroutes the neighbours of the 1,364
start cells whose pins move to other nets, clocks each new register from
the nearest leaf with room once the cells are spread, names new nets and
cells without the hierarchy divider, and reads ports past their input
buffer::

   prefix_eco: 16:42:48 5214 cells removed, 10314 cells added
   prefix_eco: 16:45:06 266 new registers clocked, 38 of them not from the nearest register's leaf
   worst slack max -421.3        (before repair, placement estimates)
   [INFO RSZ-0038] Inserted 34 buffers in 14 nets.
   [INFO RSZ-0040] Inserted 154 buffers.
   [INFO RSZ-0051] Resized 204 instances: 40 up, 0 up match, 0 down, 164 VT
   worst slack max 10.0          (after repair, at the 10 ps margin)
   max displacement           20.8 u
   prefix_eco: 45215 nets to route again (34710 had wires), 29877 clock pins of neighbours kept
   Total          9786350       1242168           12.69%             0 /  0 /  0

.. image:: img/r24_edit.png
   :width: 700

New and resized cells in red, before detailed routing, each drawn at
least three pixels wide.

Detailed routing of the edit converged in its first try, with no stop::

   24837 2271 1420 81 7 1 0

The report's reading of ``6_final.spef`` printed no STA-1650 warning
(run 23: 1,931 for 50 new nets).

The timing ECO
--------------

Release 1.0's second ECO pass on the extracted edit::

   eco: clock pin u_fft.u_gate.u_icg/CLK at 52.018887 ps, left as routed
   eco: 1 clock pins over 45 ps at the slow corner
   worst slack max 10.6
   worst slack min -36.4
   [INFO RSZ-0032] Inserted 63 hold buffers.
   worst slack max 10.6
   worst slack min 4.1
   eco: 65 changed cells, 1441 cells beside them, 2391 nets to route again (2274 had wires)

The one clock pin over 45 ps is release 1.0's own (run 23: 81 pins, up
to 78.1 ps). Its routing stopped once on a pin without access point, the
scan enable of a start flop::

   [ERROR DRT-1231] Pin u_fft.g_cmul\[1\].u_cmul.operand_re\[12\]$_DFF_P_/SE does not have access point

The second try, with the 106 nets around that flop cleared, converged
(3,047, 287, 177, 9, 0). The ECO is to route with no router stop on a pin
without access point, and its timing ECO did not. The pass unroutes the
nets of cells within 0.5 um of a changed cell; whether a kept wire over
that pin stopped the router, as in run 23's edit, was not checked.

Stage times
-----------

On this machine, at 12 threads, with the own checks of the patched copy
beside some stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis, netlist dumps and the patch script
     - 6
   * - the edit: spreading, clocking, repair, legalization, global routing
     - 19
   * - detailed routing of the edit, one try
     - 37
   * - report and extraction of the edit
     - 12
   * - timing ECO: repair
     - 10
   * - timing ECO: routing, first try (stopped) and second try
     - 12 and 26
   * - report, extraction and GDS
     - 17
   * - frozen table and views
     - 21

Sign-off
--------

``signoff run signoff/iqa_prefix_eco.toml -j 11 --record`` on the ECO's
database, views and patched copy, beside the ECO's own layout checks. It
ran 95 minutes::

   PASS  lock, rebuilt, size, structure, placement, design, frozen, equiv,
         lvs, grid, crossings, coverage, bench, power, macros, rtl,
         gatesim, routing, electrical, parasitics, corners, ir, exceptions,
         constrained, clocks, sdc, drc, mutants, goals
   N/A   antenna, levels, faults, record
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.005015 ns (at least 0), u_dline_1.tag_written[7]$_DFF_P_/QN to u_dline_1.tag_written[8]$_DFF_P_/D; 1 of 30705 endpoints miss
         fail hold/shift/FF: -0.005015 ns (at least 0), same path
   SIGNOFF FAIL iqa_prefix_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, levels, faults, record

Clocks and electrical, which failed in run 23, pass. The one failing
endpoint is a shift from ``tag_written[7]`` to ``tag_written[8]``
through one inverter (55 ps), whose flops hang on leaves of the two
halves of clk_core's tree (``clknet_leaf_93`` and ``clknet_leaf_235``),
so the capture clock arrives 56 ps later. The timing ECO read +4.1 ps of
hold on this database before its routing; sign-off's extraction reads
-5.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (at most)
     - Run 23
     - Run 24
   * - cells added
     - 13,000
     - 10,410
     - 10,566
   * - cells removed
     - 5,300
     - 5,184
     - 5,215
   * - cells resized
     - 3,000
     - 145
     - 173
   * - cells moved
     - 500
     - 20
     - 14
   * - nets rerouted
     - 55,000
     - 34,763
     - 38,128

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 18)
     - Run 23
     - Run 24
   * - setup, SS, func
     - +26.2 ps
     - +13.7 ps
     - +13.1 ps
   * - hold, FF, func
     - +3.7 ps
     - +2.4 ps
     - -5.0 ps
   * - cell area
     - not read
     - 18,494 um2
     - 18,508 um2

Mutants kept 86.7% by the design's bench. The run wrote 15 figures to
``runs/signoff.csv``; they are not committed, because the database that
the hold miss needs will replace them.

The ECO's own checks
--------------------

Each ``make prefix-eco-check-*`` ran alone on this database and the
patched copy, not through ``eco/prefix_eco_signoff.sh``. Every one passed:
rtl-equiv (12 min, with the mend of ``--root`` in 0be31b3), scan, layers,
floorplan-final, loop latency and its negative, the four-state reset and
its negative, detection, its negative and its release run, reset-stream,
rec-drop and num-cmul-3 with their release runs, and the three views
checks. check-clocks passes with one listed miss, clk_core's skew of
103.8 ps at SS and 82.5 ps at FF (release 1.0: 102.1 and 81.3)::

   clocks: MISS clk_core-skew 103.8 ps, over the target of 65.0 ps at slow (worst setup path, at u_fft.x_re[16]$_DFF_P_/D)
     listed miss: prefix-eco-clocks-clk_core-skew at 103.8 (listed up to 103.8)
   listed_misses: prefix-eco-clocks PASS with listed misses

What was not done
-----------------

- Sign-off fails on one hold endpoint at FF, so release 1.1 is not signed
  off. Mending it needs an ECO stage on this routed database (a hold
  buffer on ``u_dline_1.tag_written[8]$_DFF_P_/D``) and sign-off again;
  neither was run.
- No ``--release`` run was made, since it needs a recorded passing run.
- The timing ECO's routing stopped once on a pin without access point,
  against the ECO's rule of no router stop.
- ``make signoff`` was not run whole, so its time beside release 1.0's
  sign-off is not measured. The ECO's stages above took 2 hours 40
  minutes from synthesis to views, and its sign-off 95 minutes.
