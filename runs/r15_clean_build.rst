Run 15: probes on run 14's databases, and a build with the new clock tree
==========================================================================

Run 14 left three items open that its own databases could explain: the
RTL comparison, clk_core's skew, and the notch's blockage in the GDS. Run 15
first probed run 14's build (commit d4edb67, whose synthesis and placement
later commits leave unchanged), then built the design again with what the
probes found.

The RTL comparison stage by stage
---------------------------------

Run 14's sign-off failed ``rtl`` on its final database: 564 of 14,817
registers' next states differed from the RTL, and 341 RTL registers
(``u_rec.entries``) had no partner. To find the stage that breaks it,
each database of run 14 was judged by
``signoff run signoff/iqa.toml --only rtl -j 1`` as the final database of a
scratch work folder (``-D work=...``), each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Database
     - rtl items
     - Seconds
   * - ``1_synth.odb`` (synthesized netlist)
     - all pass
     - 1,124
   * - ``2_1_floorplan.odb`` (scan flops swapped in)
     - all pass
     - 1,266
   * - ``3_place.odb`` (chains stitched, placed, repaired)
     - all pass
     - 1,184
   * - ``4_cts.odb`` (trees, SRAM clock buffers, chains restitched, repair)
     - all pass
     - 1,231
   * - ``5_route.odb``
     - all pass
     - 1,361
   * - ``base/6_final.odb`` (routed, before the ECO)
     - all pass
     - 1,145
   * - ``eco/6_final.odb`` (the database that failed in run 14's sign-off)
     - all pass
     - 1,105

In every probe the only failing item was the pending row, which had
nothing left to cover; 6 of 45,651 compare points (``wdata_q`` bits of the
twiddle tables) rest on 20,000 random cycles. So no stage of the flow breaks
the comparison: the database that failed inside the whole sign-off run
passes when ``rtl`` runs alone.

What differs is the load. Alone, the check's first reading of the RTL
(``rtl/read_slang-written``) took about one minute; inside run 14's
sign-off run (8 threads) it took nine, and
the check then went on to its other readings of the RTL, of which the
optimised one (``read_slang-optimised``) merges and narrows registers and
names the record entries ``u_rec.entries``. The failures of run 14 are
those of that reading.

A whole sign-off run of run 14's build at commit 6e0d597 (10 threads,
patience 8, beside this run's flow at 12) showed the same: the first
reading ran from 20:22:43 to 20:32:21, the comparison with it until
21:17:13, and then the check moved to the optimised reading. In the probes
alone the reading took under a minute and the whole check 18 to 23
minutes. Patience, which multiplies every tool's time-out, went from 4
(run 12) to 8 (run 14) without a change, and run 15's sign-off at 32
(commit d839b78) moved to the optimised reading after about the same time
(below), so the configuration is back at 8. The item is listed as a
'tool:' row: the command gives two verdicts on one database depending on
what runs beside it. No own check stands in for it yet.

Run 14's build judged again
---------------------------

``flow/signoff.sh`` on run 14's build at commit 6e0d597 (10 threads,
patience 8, 90 minutes with the own checks, beside this run's flow):

::

   SIGNOFF FAIL iqa (not signed off): 28 passed; failed: record; open: rtl;
   not applicable: frozen, antenna, levels, faults

Coverage (3 of 3, with the detection runs out of the extra benches), DRC
(224 of 1,120 windows), mutants (86.7% and 75.0% by the main bench alone),
goals and every other group passed; record failed because
``runs/signoff.csv`` still held run 12's figures (setup -9.4 ps, 747.7 mm of
wire). Of the own checks only check-clocks and check-views-gds failed,
both listed.

The clock tree
--------------

Run 14 missed the plan's skew target on clk_core (96.5 ps at SS on the
worst setup paths, against 65 ps). Its routed database was read leaf by
leaf (insertion at SS with the extracted wires). The late tail is the
leaves in the channels between the delay lines' SRAM columns: their
branch buffers stand one or two columns away, where the tree builder
moved them off the SRAMs, and drive their leaves across the columns.
``clkbuf_6_23_0_clk_core_regs`` at (96.8, 155.0) drives 12 leaf buffers
at x = 27 to 38 um, 60 to 100 um away; its leaves' inputs arrive at 368
to 380 ps where the median leaf input is at 338 ps, and their sinks at up
to 440.8 ps where the median sink is at 374.1 ps.

The placement estimate of the tree stage shows the same: from that
buffer's output (364.6 ps) to its leaves' outputs (497.6 ps) is 133 ps.

Probes on run 14's placed database (``3_place.odb``), each building the
trees with the flow's SRAM clock handling, legalizing, and timing clk_core
at SS with the placement estimate before any repair
(``make cts-probe`` style; the skew is OpenSTA's ``clk_skew`` on the
2,000 worst setup paths between clk_core's registers, clock gates' enables
left out, uncertainty zero):

.. list-table::
   :header-rows: 1

   * - Tree builder arguments beyond the stock two
     - Late insertion (ps)
     - Worst skew
     - Paths over 65 ps
     - Setup WNS
     - Hold WNS
     - Clock buffers
   * - none (run 14)
     - 378.7 to 498.6
     - 116.8
     - 574
     - -61.3
     - -110.0
     - 1,013
   * - ``-sink_clustering_max_diameter 30 -sink_clustering_size 15``
     - 375.5 to 541.7
     - 163.8
     - 609
     - -97.1
     - -132.8
     - 1,160
   * - ``-sink_clustering_max_diameter 20 -sink_clustering_size 10``
     - 370.8 to 579.1
     - 193.1
     - 782
     - -113.6
     - -143.3
     - 1,679
   * - ``-sink_clustering_max_diameter 80 -sink_clustering_size 30``
     - 361.0 to 494.8
     - 133.0
     - 501
     - -55.8
     - -107.8
     - 611
   * - ``-distance_between_buffers 40``
     - 376.8 to 504.6
     - 112.8
     - 574
     - -70.9
     - -103.6
     - 1,009
   * - ``-no_obstruction_aware``
     - 378.1 to 476.0
     - 115.1
     - 216
     - -29.7
     - -91.7
     - 1,013

Moving each branch buffer of the tree stage's database (run 14's
``4_cts.odb``) that stood more than 30 um from its loads' centroid to that
centroid (33 buffers) took the paths over 65 ps from 518 to 323 but left
the worst skew at 120.6 ps, raised the median insertion from 420.9 to
440.4 ps, and cost 37.7 ps of setup and 32.8 ps of hold; it was not kept.

``-no_obstruction_aware`` lets the branch points stand where the H-tree
puts them; the legalizer then moved those that landed on an SRAM by at most
21.3 um. It cut the paths over the target by 62% and the setup miss before
repair by half, but not the worst skew: that path now runs from a late
register-tree sink to ``u_fft.x_re[16]``, the earliest sink of all, behind
the FFT's clock gate. The flow builds the trees so from commit 6991984.

The GDS's blockage
------------------

Turning off the DEF reader's placement blockages in the stack script's
KLayout technology (commit f836314) and merging run 14's final DEF again
gave a GDS in which ``check-views-gds`` finds no shape inside the notch.

The build
---------

The build is not one clean ``make signoff``. A fresh clone of commit
f836314 ran ``make place`` at 12 threads into an empty ``build/``
(19:41 to 20:27); its synthesized netlist equals run 14's but for source
paths in attributes, and its placed database is byte for byte run 14's
``3_place.odb``. The clone was then brought to commit 6991984, whose only
change to a flow input is ``CTS_ARGS`` in ``flow/config.mk`` (the file's
date was set back so that make kept synthesis and placement), and
``make signoff NUM_CORES=12`` went on from the tree stage at 20:28. The make
was stopped once the ECO's GDS existed (23:06); the views were built by
``make -j 3 views`` at commit 4ad8bb0 and committed (b096fe6), and
``flow/signoff.sh`` ran at that commit with ``--record`` at 12 threads
from 23:12. Sign-off's probes of run 14 and a whole sign-off of run 14's
build ran on the same machine during the flow, so the stage times below
are longer than on an idle machine.

.. image:: img/r15_routing.png
   :width: 700

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 15
     - 125,676 cells, the netlist of run 14
   * - floorplan, placement
     - 31
     - the placed database of run 14
   * - clock trees and repair
     - 14
     - clk_core's register tree 7 to 8 levels, 7 delay buffers; setup
       repaired to +10.0 ps on the estimate; 6,933 hold buffers (run 14:
       4,801)
   * - global route and repair
     - 21
     - no overflow, 11.94% usage; setup -1.3 ps on two endpoints on the
       estimate after repair (run 14: +10.1); 273 buffers and 185 hold
       buffers
   * - detailed route
     - 46
     - 0 violations, 676.6 mm of wire (run 14: 682.9 mm)
   * - fill, final report
     - 11
     - extracted: setup +26.4 ps at SS, hold -10.6 ps at FF (run 14:
       +24.0 and -7.0)
   * - ECO
     - 4
     - 94 hold endpoints, 34 hold buffers, 88 new or resized cells, 2,455
       nets to route again; no clock net changed, no slew repair
   * - ECO routing
     - 49
     - three tries: the router stopped twice on a scan pin without access
       point (DRT-1231: ``u_fft.g_cmul[1].u_cmul.operand_re[12]`` SE,
       22.7 um from the nearest changed cell, and
       ``u_fft.u_twiddle_init.angle_step[18]`` SI, 7.5 um away); the
       third routed with 0 violations
   * - ECO final report, GDS
     - 12
     -
   * - views
     - 5.5
     - three at a time (run 14: 24 minutes one after another)

Clock trees (``make check-clocks`` on ``base/6_final.odb``, SS):
clk_core inserts 339.1 to 408.9 ps and its arrivals spread over 69.8 ps
(run 14: 345.6 to 440.8 and 95.2). The worst setup skew is 102.7 ps into
``u_fft.x_re[16]`` (run 14: 96.5 ps), 81.9 ps at FF. The tree is better
balanced, but the FFT's gated branch is now the early end of it
(``doc/plan.rst`` has the table and ``img/r15_clk_core_latency.png`` the
picture). On the tree stage's database, one BUFx24 in front of the FFT's
clock gate took the worst skew on the estimate from 115.5 to 87.3 ps and
the paths over 65 ps from 274 to 211 (setup before repair from +38.3 to
+6.7 ps, hold from +10.1 to -6.7 ps); two took it to 86.7 ps with 287
over. That is a direction for a later run, not a change of this one.

Sign-off
--------

``flow/signoff.sh`` with ``--record`` at 12 threads (commit b096fe6,
patience 32) took 62 minutes for the ``signoff`` run and 38 more for the
own checks (100 minutes in all):

::

   SIGNOFF FAIL iqa (not signed off): 27 passed; failed: slack; open: rtl;
   not applicable: frozen, antenna, levels, faults, record

- slack fails on hold at FF in both modes: -7.2 ps from
  ``u_dline_1.u_bank_0/wdata_q[4]`` to the SRAM's ``wd_in[4]``, 4 of
  30,190 endpoints, 18.4 ps in all. The SRAM's clock is joined to the leaf
  of its nearest flop, under ``clkbuf_6_13_0`` (branch ``3_1_0``), while
  its write-data registers hang under ``clkbuf_6_29_0`` (branch
  ``3_3_0``): the two clock paths share only the tree's first three
  buffers. The ECO had repaired the path to +4.0 ps in its own view (hold
  buffer ``hold26056``); the 11 ps between its view and sign-off's was not
  traced (run 14: 1.9 ps).
  Joining each SRAM to the leaf that clocks most of its own registers
  (walking four cells back from its inputs and forward from its outputs)
  was tried on run 15's placed database: the hold miss before repair grew
  from -101.7 ps (TNS -56.7 ns) to -170.0 ps (TNS -132.9 ns), so it was
  not kept; the chosen leaves clock only 11 to 23 of an SRAM's 91 to 138
  registers, and the reason for the larger miss was not traced.
- rtl is open as in run 14, with the same figures: 564 registers differ,
  341 ``u_rec.entries`` bits and 2 ``u_fft.u_sched.waiting`` bits have no
  partner. The check moved from its first reading of the RTL to the
  optimised one at 00:01, 42 minutes after the first reading ended, at
  patience 32 as at 8.
- Every other group passes: lock, rebuilt (the views committed from this
  build), size, structure, placement, design, crossings, equiv, LVS,
  coverage, bench, electrical, parasitics, corners, grid, gate-level
  simulation, exceptions, constraints, clocks, SDC, macros, power, IR,
  routing, DRC, mutants and goals.
- Figures (``runs/signoff.csv``, written by this run): setup +26.3 ps,
  hold -7.2 ps, 676,612 um of wire, 17,879 um2 of cells, 134.2 mW.

Own checks: check-scan, check-layers, check-clocks-negative,
check-floorplan-final, the loop latency and four-state reset checks with
their negatives, check-detection (four listed misses) and its negative,
and the views' checks with their negatives pass; check-views-gds passes
on this GDS. check-clocks fails, listed: 102.8 ps at SS and 82.0 ps at FF
on the database after the ECO. The views' timing check compared 658 arcs
at each corner, the largest difference under 0.01 ps.

Stage times with this machine shared: synthesis and placement 46
minutes, tree stage to the ECO's GDS 2 hours 38 minutes, views 5.5
minutes, sign-off 62 minutes and the own checks 38; about 5 hours 10
minutes in all, against the 4 hours 30 minutes aimed at.
