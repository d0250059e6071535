Run 14: a clean build with the closure changes
==============================================

A fresh clone of commit d4edb67 was built with one ``make signoff`` into
an empty ``build/`` (12 threads for the flow and for sign-off, the pinned
counts). The commit holds the RTL changes after run 12 (select copies in
the FFT, correlator and CORDIC, Booth rows in the correlator, a reset flop
beside each clock gate, event toggles that hold through a core reset), the
SRAMs' clock buffers built in the clock tree stage, the scan chains
restitched leaf by leaf after the tree, a setup repair margin of 10 ps and
the fitted fast-corner wire RC of run 13. The make started at 13:02.

The sign-off run had not reached its verdict when this record was
written (18:50), 1 hour 41 minutes after it started. Every group that had
ended passed, except coverage, which stopped at a detection run that
later commits take out of sign-off's benches, and slack, whose only
failing item is a pending row with nothing left to cover. Setup and hold
now pass in both modes at every corner.

.. image:: img/r14_routing.png
   :width: 700

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 14
     - 125,676 cells
   * - floorplan, placement
     - 24
     - global placement 14 minutes, detailed placement 4; 53.19% placed
       utilization with taps and scan (``check_floorplan.py`` on the
       legalized global placement, as in CI)
   * - clock trees and repair
     - 15
     - 4,801 hold buffers for 1,713 endpoints (run 12: 10,966); scan
       restitch from 10,523 to 1,198 leaf crossings; setup +10.0 ps in the
       flow's estimate after 19 buffers and 289 resized cells
   * - global route and repair
     - 17
     - no overflow, 12.05% of the resources; setup +10.1 ps, 267 buffers,
       485 cells resized, 151 hold buffers
   * - detailed route
     - 45
     - 0 violations after 6 passes (32,689, 4,309, 2,868, 196, 46, 8, then
       0), 682.9 mm of wire, peak 17.2 GB
   * - final report
     - 16
     - extracted setup +24.0 ps at SS, hold -7.0 ps at FF (flow's view)
   * - ECO, stage A
     - 7
     - 1 driver upsized for slew, no setup repair needed, 105 hold buffers
       for 104 endpoints, 106 changed cells, 2,956 nets to route again
       (run 12: 536 cells, 14,563 nets)
   * - ECO routing
     - 64
     - two tries (29 and 35 minutes); the first stopped on DRT-1231 at
       ``u_fifo_0.memory[11][5]`` (its SI pin) in the router's third
       pass, the second ended with 0 violations and 683.0 mm of wire
   * - final report, GDS
     - 20
     - extraction and the flow's report of the ECO database, GDS merge
   * - hand-off views
     - 24
     - abstract, netlist, both modes' constraints and a model for each
       corner, each in a session of its own
   * - sign-off run
     - over 95
     - on 8 threads (the Makefile's ``SIGNOFF_CORES``, which overrode
       ``flow/signoff.sh``'s 12); see below

Global routing::

   M2              885642        289115           32.64%             0 /  0 /  0
   M3             1418076        376188           26.53%             0 /  0 /  0
   M4             1616946        251445           15.55%             0 /  0 /  0
   M5             2032167        116931            5.75%             0 /  0 /  0
   M6             1916671        143530            7.49%             0 /  0 /  0
   M7             1917725          2422            0.13%             0 /  0 /  0
   Total          9787227       1179631           12.05%             0 /  0 /  0

.. image:: img/r14_congestion.png
   :width: 600

What the changes did
--------------------

Setup met at every stage of the base flow. Run 12 read -0.1 ps at global
route and -17.1 ps once extracted. This run read +10.1 ps at global route
with the 10 ps margin and +24.0 ps extracted, so the ECO stage found no
setup path to repair. Sign-off's worst clk_core path at SS now runs inside
the correlator (``u_corr_0.right[2][11]`` to
``u_corr_0.second_carry[32]``, +25.1 ps), and no path from
``u_fft.rotation[5][0]`` appears among the 20 paths it reports.

Building the SRAMs' clock buffers in the tree stage and restitching the
scan chains after it took the tree stage's hold buffers from 10,966 to
4,801, and the ECO's from 520 to 105. The ECO changed no clock net.
Sign-off's worst hold at FF is +2.1 ps, at ``u_acc.u_bank_2``'s write
data, in both modes, where run 12 missed by 9.9 ps below the ECO's SRAM
clock buffers.

Clock trees
-----------

``make check-clocks`` on the routed database before the ECO (the ECO
changes no clock net), each corner in its own session with the SPEF, in
ps:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion delay
     - Skew on setup paths (target)
     - Port register from the mean (target)
   * - clk_core, SS
     - 13,021
     - 345.6 to 440.8
     - 96.5 (65), median 25.7
     - 2.5 (32)
   * - clk_core, FF
     - 13,021
     - 220.3 to 313.9
     - 83.3 (65), median 34.6
     - 2.4 (32)
   * - clk_sample, SS
     - 1,078
     - 177.4 to 231.3
     - 44.3 (280)
     - 28.6 (140)
   * - clk_fabric, SS
     - 430
     - 132.8 to 147.0
     - 20.2 (275)
     - 7.8 (137)

clk_core misses its skew target on 433 of its 1,934 worst setup paths.
The worst runs from ``u_fft.issue_phase[8][2]``, clocked through
``clkbuf_regs_0_clk_core`` and nine more levels of the register tree (late
arrival 395.1 ps), into ``u_fft.collection[2][40]``, clocked through
``delaybuf_7_clk_core``, the FFT's clock gate and four levels of its gated
tree (early arrival 298.6 ps). The register tree and the gated trees part
at the port, so no common path is credited back, and at about 380 ps of
insertion the 5% derates alone take 35 to 40 ps of such a path. On this
database with its SPEF, the gated branches' mean arrivals lie 20.7 ps
before to 8.0 ps after the register tree's mean of 379.8 ps, and the
paths over 65 ps split into 181 within the register tree, 177 from it into
the FFT's gated flops, 52 from the twiddle init's gated flops into it and
23 into the power unit's. Delaying each early gated branch to the
register tree's mean was tried on this run's placed database (tree stage,
placement estimate, SS): the skew went from 108.8 to 106.1 ps and the
hold buffers from 4,801 to 6,977, so it was not kept.

.. image:: img/r14_clocks.png
   :width: 600

Sign-off
--------

``signoff run signoff/iqa.toml -j 8`` started at 17:09 on
``eco/6_final.odb`` and ``eco/6_final.gds``. By group, as far as it had
come at 18:50:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - lock, design, size, structure, placement, equiv, crossings
     - pass
   * - lvs, grid, bench, electrical, parasitics, corners
     - pass; bench 17 of 17 in 58 s of simulation
   * - exceptions, constrained, clocks, sdc, macros, power, routing
     - pass
   * - gatesim
     - pass, 24 of 24 on the synthesized and the final netlist
   * - slack
     - every timing item passes; the check fails only because the row
       ``iqa:slack`` of commit d4edb67's ``signoff/pending`` has nothing
       left to cover (removed since)
   * - coverage
     - error: the run ``+test=detect +case=detect_offset_a`` fails with no
       mutant on (commit 966c7a2 moved the four failing detection runs to
       ``make check-detection``; its function sign-off passes coverage and
       mutants on the same RTL)
   * - ir
     - pass: 1.86% on VDD (13.0 mV) and 2.34% on VSS (16.4 mV), read
       from the check's voltage files
   * - rtl, drc, mutants, goals, record, levels, faults
     - not ended at 18:50; the DRC deck had finished 150 of its 224
       windows, and the RTL comparison had gone on from its first reading
       of the RTL to an optimised one

Worst slack per mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, clk_core's group for setup), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +25.1
     - +177.0
     - +238.4
     - +13.9
     - +10.0
     - +2.1
   * - shift
     - +4,906.7
     - n/r
     - n/r
     - +13.9
     - +10.0
     - +2.1

The worst setup path at SS runs inside the correlator,
``u_corr_0.right[2][11]`` to ``u_corr_0.second_carry[32]`` (arrival
1,219.7 ps, required 1,244.8 ps). The worst hold path at FF ends at
``u_acc.u_bank_2``'s write data from ``u_acc.u_bank_2/wdata_q[11]``
(arrival 284.5 ps, required 282.4 ps). The shift mode's setup figure is
its clk_sample group; its other groups have more. The shift figures marked
n/r were not read for this record.

.. image:: img/r14_worst_path.png
   :width: 600

.. image:: img/r14_ir_drop.png
   :width: 600

The last picture is the flow's own drop estimate (25% peak with its
default activity), which reads far more than sign-off's static drop.

Hand-off views
--------------

The views' checks ran on this build beside the sign-off run (the
``check-views-*`` targets of commit d4edb67): the abstract leaves the notch
free and its negative run on the box abstract fails; each model agrees with
the block's port timing within 0.5 ps or 0.1% on 658 arcs and meets the
budgets in a wrapper (worst setup +110.5 ps at SS, worst hold +36.8 ps at
FF); the negative run on a model with one arc moved 50 ps fails. The GDS
check fails on the notch's placement blockage on layer 26/0. The abstract
and the models are committed under ``views/``, and ``signoff run
--only rebuilt`` holds them to this build's (4 of 4 items pass).

Not done in this run
--------------------

* The groups above that had not ended, and so no verdict and no renewed
  ``runs/signoff.csv``.
* The own checks that ``flow/signoff.sh`` runs after the sign-off run:
  scan, layers, floorplan on the final database, loop latency and
  four-state reset. ``make check-clocks`` ran on the database before the
  ECO, and the views' checks beside the sign-off run.
* ``make check-detection`` ran on the RTL of this commit outside the run
  (four of its runs fail, as listed).
