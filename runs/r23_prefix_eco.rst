Run 23: the ECO routed on release 1.0's database
===============================================

Run 23 rebuilt release 1.0's final database to its end, spread the ECO's
new cells before legalizing them, and took the ECO through both of its
routed stages to a GDS, its views and a first sign-off run. The edit is
run 22's patch (797 changed and 240 new registers, 10,180 cells added,
5,183 removed) on ``results/asap7/iqa/eco/6_final.odb``. The scripts are
those of commit 49bcd3e; the views were written with the mend of the
views' session in the commit of this record.

Release 1.0's database
----------------------

``make eco NUM_CORES=12`` went on from the stage at which run 22 had
stopped it: the sixth router try of the first ECO pass, with the five
cells that the earlier tries had listed without access point. That try
routed the pass, and the second pass needed two tries. ``make
check-clocks`` with the figure judge then read clk_core's skew at 102.1 ps
at SS and 81.3 ps at FF, the figures of run 17 that ``tb/pending`` lists,
so the check passes with that listed miss alone::

   clocks: MISS clk_core-skew 102.1 ps, over the target of 65.0 ps at slow (worst setup path, at u_fft.x_re[16]$_DFF_P_/D)
   clocks: MISS clk_core-skew 81.3 ps, over the target of 65.0 ps at fast (worst setup path, at u_fft.x_re[16]$_DFF_P_/D)
     listed miss: clocks-clk_core-skew at 102.1 (listed up to 102.1)
   listed_misses: clocks PASS with listed misses

Spreading the new cells
-----------------------

Run 22's edit legalized the new cells at the means of the cells that each
meets, and the legalizer packed them into solid clusters. Detailed
routing then found 38,602 violations after its first pass, most of them
end-of-line keep-outs and shorts on M2 and M3 in those clusters. The edit
now lets the global placer move the new cells, with every start cell held
(``FIRM``), to the base flow's density of 0.60 and with one site of
padding on each side, and takes the wires off the nets of start cells
within 0.5 um of a new or resized cell (run 22: 1 um, the figure of the
release's timing ECO). ``flow/new_cell_density.py`` counts the 5 um bins
in which new cells take more than a tenth of the area, by the bin's total
density:

.. list-table::
   :header-rows: 1

   * - Total density of the bin
     - Run 22's trial (release 1.0's base variant)
     - Run 23's edit
   * - 0.9 and over
     - 22
     - 0
   * - 0.8 to 0.9
     - 30
     - 7
   * - 0.7 to 0.8
     - 25
     - 62
   * - 0.6 to 0.7
     - 26
     - 61
   * - below 0.6
     - 28
     - 48

A trial on the base variant (``pe_trial2``) gave 22,700 violations after
the first pass of detailed routing, against run 22's 38,602, before it
was stopped for the edit on the release's database.

The edit
--------

::

   prefix_eco: 07:11:24 5183 cells removed, 10180 cells added
   prefix_eco: 07:11:30 spreading 10180 new cells, 126609 cells held
   [INFO GPL-1001] Global placement finished at iteration 419
   worst slack max -679.4        (before repair, placement estimates)
   [INFO RSZ-0038] Inserted 31 buffers in 16 nets.
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0040] Inserted 153 buffers.
   [INFO RSZ-0051] Resized 156 instances: 35 up, 0 up match, 0 down, 121 VT
   [INFO RSZ-0043] Swapped pins on 10 instances.
   [INFO RSZ-0049] Cloned 1 instances.
   worst slack max 10.0          (after repair, at the 10 ps margin)
   max displacement            6.8 u
   prefix_eco: 07:25:57 10509 new cells legalized, 126464 cells held
   prefix_eco: 1376 start cells with pins on other nets
   prefix_eco: 40391 nets to route again (30024 had wires), 24798 clock pins of neighbours kept
   Total          9786421       1243150           12.70%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 944036 um

The worst slack before repair is that of a few spread cones; the repair
needed fewer buffers and resized cells than run 22's (177 and 251). The
largest move of the legalizer fell from 34.3 um to 6.8 um, and global
routing of the whole block, with the kept wires detached, read 12.70%
usage against run 22's 15.29% and release 1.0's own 11.94%.

.. image:: img/r23_edit.png
   :width: 700

New and resized cells in red, before detailed routing. Each is drawn at
least three pixels wide, so the red areas look denser than they are; the
table above gives their density.

Detailed routing of the edit
----------------------------

``flow/eco_route.tcl`` at 12 threads. The first try stopped in its third
pass on a pin without access point, the scan input of a start flop that
the edit had stitched behind a new flop::

   [INFO DRT-0199]   Number of violations = 21751.
   [INFO DRT-0199]   Number of violations = 1971.
   [ERROR DRT-1231] Pin u_dline_0.g_buffer\[2\].u_buffer.entry\[2\]\[9\]$_DFFE_PP_/SI does not have access point

The second try, with the nets of the 152 cells within 2 um of that flop
cleared, converged in five passes::

   21919 2009 1260 47 0

against run 21's 26,690, 5,512, 3,921 and 1,651 after 13 passes, and the
base flow's 32,126, 4,222, 2,756, 168, 16, 0. The ECO's routing is to run
with no router stop on a pin without access point, and this one did not: the edit unroutes the
neighbours of new and resized cells, but not those of the start cells
whose pins it moves to other nets (changed registers and stitched scan
flops), and a kept wire over such a pin stopped the router.

The timing ECO
--------------

Release 1.0's second ECO pass (``flow/eco.tcl``, variant ``prefix_eco``)
on the extracted edit::

   eco: before the ECO
   worst slack max 13.2
   worst slack min -42.0
   [INFO RSZ-0032] Inserted 45 hold buffers.
   eco: after repair
   worst slack max 13.2
   worst slack min 4.0
   eco: 46 changed cells, 755 cells beside them, 1277 nets to route again (1203 had wires)

Its routing converged in one try (1,676, 159, 97, 10, 10, 0).

The same pass reported 81 clock pins over its 45 ps bound at SS (release
1.0: one), up to 78.1 ps, all of them the new registers' and their
neighbours'. The edit clocks each new register from the leaf net of the
nearest register of its clock at the edit's starting places, before
spreading, so a few leaves took most of them:
``clknet_leaf_250_clk_core_regs`` went from 16 loads to 48 and
``clknet_leaf_132_clk_core_regs`` from 19 to 49, where the tree's largest
clk_core leaf holds 26.

Parasitics of the new synchronizer nets
---------------------------------------

The database keeps the synchronizers' logic in modules
(``u_host.u_ahb.u_event_sync`` and others). The edit names a new net
``prefix_eco_`` and the synthesized name, which for those modules holds
the hierarchy divider, so the name points at a module that does not
exist, and the parasitics reader finds no such net. The final report's
reading of ``6_final.spef`` printed 1,931 such warnings (STA-1650) for 50
new nets, which are therefore timed in the report and the views without
their wires.

Stage times
-----------

On this machine, at 12 threads, with a trial beside some stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - release 1.0: first ECO pass's sixth router try
     - 28
   * - release 1.0: its report, second ECO pass (edit, two router tries, report) and GDS
     - 79
   * - netlist dump of release 1.0's database and the patch script
     - 3
   * - the edit: spreading, repair, legalization, global routing
     - 18
   * - detailed routing of the edit, first try (stopped in pass 3)
     - 29
   * - detailed routing of the edit, second try
     - 31
   * - report and extraction of the edit
     - 11
   * - timing ECO: repair, routing in one try, report, GDS
     - 47
   * - frozen table, views
     - 12

Sign-off
--------

``signoff run signoff/iqa_prefix_eco.toml -j 12`` on the ECO's database,
views and patched copy, without ``--record``, beside a 3-thread routing
trial. It ran 74 minutes::

   PASS  lock, rebuilt, size, structure, placement, design, frozen, equiv,
         crossings, lvs, bench, grid, parasitics, slack, corners, coverage,
         power, rtl, macros, gatesim, exceptions, constrained, sdc, ir,
         routing, drc, mutants, goals
   N/A   antenna, levels, faults
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 8 ports meet logic with no buffer or pad between: ahb_hwdata[0], ahb_hwdata[1], ahb_hwdata[2], ahb_hwdata[3], ahb_hwdata[6] and 3 more
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 75.676 ps (at most 60), u_corr_0.sample_r_n[10]$_DFFE_PP_/CLK; 37 of 14747 pins over
         fail slew/shift/TT: 75.676 ps (at most 60), u_corr_0.sample_r_n[10]$_DFFE_PP_/CLK; 37 of 14747 pins over
   ERROR record       runs/signoff.csv has no row for iqa_prefix_eco: run once with --record, and commit it
   SIGNOFF FAIL iqa_prefix_eco (not signed off): 28 passed; failed: clocks, electrical, record

The record error is that of a first run without ``--record``. The goals
passed on sign-off's frozen figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (at most)
     - Run 23
   * - cells added
     - 13,000
     - 10,410
   * - cells removed
     - 5,300
     - 5,184
   * - cells resized
     - 3,000
     - 145
   * - cells moved
     - 500
     - 20
   * - nets rerouted
     - 55,000
     - 34,763

frozen passed with the exceptions that ``make prefix-eco-frozen`` wrote
from this database (5,184 cells removed, 145 resized in place and not
listed, 20 moved, 240 new registers on the clock tree). The worst slacks
in sign-off's own reports (``timing/func/*/setup.rpt`` and ``hold.rpt``,
read here, not judged):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 18)
     - Run 23's ECO
   * - setup, SS, func
     - +26.2 ps
     - +13.7 ps
   * - setup, TT / FF, func
     - +196.3 / +264.0 ps
     - +208.6 / +264.4 ps
   * - hold, FF, func
     - +3.7 ps
     - +2.4 ps

The first failure comes from the patch script, which joined new cells to
the port nets themselves, before the input buffers that the flow put on
every input; the second is the clock leaves of the new registers (above).
Mutants kept release 1.0's scores (86.7% and 75.0% by the design's bench).

What was not done
-----------------

- ``signoff run`` ran once, without ``--record`` and without
  ``--release``, and failed. The ECO's own checks
  (``eco/prefix_eco_signoff.sh``: scan, layers, clocks, floorplan-final,
  the views' checks and the rest) did not run on this database, so
  release 1.1 is not released.
- The edit with the mended router bound (the rewired cells' neighbours)
  was tried in the scratch variant ``pe_fix`` at 3 threads; its first
  pass ended at 23,601 violations, and the trial had not reached the
  pass in which run 23 stopped when this record was written, so whether
  it prevents the stop is not known.
- The three causes found here are mended in the scripts after this run
  (the rewired start cells' neighbours lose their wires, each new
  register takes a leaf with room once the cells are spread, and new
  names lose the hierarchy divider), but the ECO has not been built again
  with them. ``signoff/iqa_prefix_eco.frozen.toml`` and ``views/1.1`` are
  this run's, and a new build replaces both.
