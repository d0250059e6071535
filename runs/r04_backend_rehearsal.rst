Run 04: clock trees and routing of run 03's netlist, and the pipelined netlist placed
====================================================================================

Two things were run side by side. The placed database of run 03 (RTL of
commit fd501f3) was taken through clock tree synthesis, global routing and
detailed routing to find the back end's traps before the new RTL was
ready. The pipelined RTL (commits 2b92b51 to b5a4222, before the flop cut
of 5526968) was synthesized and placed to measure what the pipelining
bought. Both ran with 6 to 8 threads in ``build/iqa_reh``,
``build/iqa_reh2`` and ``build/iqa_r4``.

Clock trees on run 03
---------------------

``make cts`` with the tree's wire resistance taken from M5
(``flow/pre_cts.tcl``) built 14 clock nets. ``clk_core`` has a macro tree
for the 15 SRAMs and 10 clock gates and a register tree for 8,535 flops,
and each gate drives its own tree::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 25 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 8535 sinks.
   [INFO CTS-0036]  inserted 44 delay buffers

.. list-table:: Clock arrival after the tree (ps, slow corner, placement parasitics)
   :header-rows: 1

   * - Clock
     - Sinks
     - Flops, 10% to 90%
     - SRAMs
     - Clock gates
   * - clk_core
     - 12,789
     - 446 to 482
     - 436 to 511
     - 231 to 356
   * - clk_sample
     - 1,077
     - 235 to 310
     -
     -
   * - clk_fabric
     - 421
     - 161 to 166
     -
     -

The SRAMs are clocked with the flops, not ahead of them, so the macros'
clock pins stay on the tree the builder gives them. After the tree and
before any repair the worst setup slack was -251 ps and the worst hold
slack -81 ps.

Reading the SDC after the tree took over 17 minutes: every scan port
searched the whole tree for its clock's mean arrival. With one search for
each clock (commit 3e65e96) it takes under 3 minutes.

Routing of run 03
-----------------

Global routing has no overflow and uses 12.5% of the resources, with the
signal wires crowded onto M2 and M3::

   M2             1598929        402319           25.16%             0 /  0 /  0
   M3             2081655        497284           23.89%             0 /  0 /  0
   M4             1601789        151370            9.45%             0 /  0 /  0
   M5             1775252         69716            3.93%             0 /  0 /  0
   M6             1477477        129870            8.79%             0 /  0 /  0
   M7             1474426          1411            0.10%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 934843 um

The stage took 20 minutes, 14 of them in pin access. Detailed routing then
stopped in track assignment::

   [INFO DRT-0181] Start track assignment.
   Signal 11 received
    3# drt::FlexTAWorker::initFixedObjs() in /usr/local/bin/openroad.bin

The router listed ``Layer V9 default via: none``. With M8 and M9 gone, V9
and Pad stood directly above M7 with no via into them. The stack script now
removes both layers and Pad's tracks (commit d0ea66f). The routed database
of run 03 was moved onto the new technology by a DEF round trip and routed
again. Track assignment then passes, and the detailed router ends clean
after nine passes::

   [INFO DRT-0199]   Number of violations = 46392.
   [INFO DRT-0199]   Number of violations = 7563.
   [INFO DRT-0199]   Number of violations = 5981.
   [INFO DRT-0199]   Number of violations = 363.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Took 7703 seconds: detailed_route ...

Most markers in the first pass were M2 and M3 end-of-line keep-outs, corner
spacing and shorts at the rows' pin access. The routing took 2 hours 8
minutes on 6 threads, while placement runs shared the machine, with 16 GB
at its peak. Of 726 mm of wire, 28% lies on M2 and 43% on M3, and M7 is
almost empty, so the next run should raise the M2 and M3 adjustments of
global routing to move wires up. This database is run 03's netlist, so it
serves only to prove the back end.

Pipelined netlist placed
------------------------

Synthesis of the pipelined RTL gave 15,991 flops. The stitcher then
stopped, because the core domain's 14,492 flops need 19 chains of 800 and
only 17 of the 20 remain beside the sample and fabric domains::

   [ERROR FLW-0932] scan: 22 chains of at most 800 flops are needed, only 20 exist

To measure timing, placement was run once more with
``IQA_SCAN_MAX_LENGTH=860`` on the command line (chains of 852, which
check_floorplan.py rejects). Before any repair::

   timing: design 3_5_place_dp.odb
   wns max -201.69
   tns max -39955.96
   timing: 816 failing endpoints by unit
   timing: 135944 standard cells, 7349 SLVT (5.4%)

The failing endpoints fell from several thousand to 816, but the worst
path did not move. It is a complex multiplier's final addition, mapped by
ABC's default script as a chain of about 30 cells (MAJ, OA211, AO21) that
takes 1,094 ps against 893 ps required. The correlators (374 endpoints,
-160 ps), the CORDIC (175, -102 ps) and the squarers (53, -141 ps) fail
the same way. One-unit synthesis of ``iqa_fft`` with ABC's classic mapper
(the flow's area script, ``ABC_AREA = 1``) at the same 700 ps target gave
+334 ps against +139 ps, for 6% more area.

A setup repair limited to threshold-voltage swaps and upsizing
(``repair_timing -sequence vt_swap,sizeup -repair_tns 30``) moved the
worst slack from -201.7 to -64.3 ps in 900 moves (about 25 minutes). The
stock repair with every move type had not finished its first pass after
16 minutes.

Fill, GDS and sign-off of the routed run 03
-------------------------------------------

The routed database went through ``do-5_3_fillcell`` to ``do-gds``. The
flow's own drop analysis in its final report, at its default activity, read::

   Net              : VDD
   Worstcase IR drop: 3.72e-02 V
   Percentage drop  : 5.91 %
   Net              : VSS
   Percentage drop  : 6.09 %

against the 3% of the specification, with an average drop of 0.6%.
``signoff run signoff/iqa.toml -D work=build/iqa_reh2 --only
layout,timing,decks`` then judged it. The RTL is the current one and the
netlist is run 03's, so the function-based items are not meaningful here::

   PASS  placement    4 of 4 items passed, 123 s
   FAIL  grid         6 of 7 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 770 s
   ERROR power        0 of 1 items passed, 1084 s
   PASS  electrical   13 of 13 items passed, 1417 s
   FAIL  slack        29 of 36 items passed, 1430 s
   PASS  macros       15 of 15 items passed, 1595 s
   PASS  constrained  19 of 19 items passed, 2386 s
   PASS  exceptions   3 of 3 items passed, 2386 s
   PASS  clocks       22 of 22 items passed, 2386 s
   PASS  sdc          22 of 22 items passed, 2387 s
   PASS  routing      7 of 7 items passed, 2957 s

The routing check (router's checker run afresh, opens, shorts) passes on
the routed layout. The grid failure (468,054 supply pins on no net) comes from the DEF round
trip, which dropped the global connections; the flow itself runs
``global_connect``. Power and drop need the workload on the final netlist,
and the current bench's reset checks fail on run 03's netlist. The slack
failures are the unrepaired -247 ps setup and, at every corner and in
both modes, hold misses on scan inputs of the working-memory wrappers'
registers (-103 ps), which sign-off times in the mission mode too. The
DRC deck had not finished when this was written.

What followed
-------------

* Commit 5526968 cut 1,680 core flops so that the chains fit again.
* ``ABC_AREA = 1`` in ``flow/config.mk``.
