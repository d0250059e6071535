Run 05: the pipelined netlist placed within the period
======================================================

The RTL of commit 5526968 (the pipelining of commits 2b92b51 to b5a4222
with 1,680 core flops cut) through synthesis, floorplan, scan and placement
in ``build/iqa_r5``, with 8 threads: ``make synth`` and ``make place``. The
flow settings are those of commit f921569, with the placement repair of
``flow/detail_place_post.tcl``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
     - Run 05
   * - Cells in the netlist
     - 128,318
     - 125,079 in the top
     - 127,841
   * - Flops
     - 14,272
     - 15,991
     - 14,309
   * - Cell area (um2)
     - 15,872
     - 16,759
     - 16,038

The size check allows 150,000 cells. The flow's area script for ABC gave
faster adders on one-unit synthesis, but 156,629 cells on this RTL, so the
default script stays.

Floorplan and scan
------------------

``flow/floorplan.py`` now takes the cell area from the top's total less the
macros' Liberty area, since the SRAM wrappers keep their hierarchy. The
outline comes out as before: a die of 391.6 x 279.7 um with the notch from
(235.0, 153.4), and 52.00% utilization over the L (16,038 um2 of cells and
29,451 um2 of SRAMs on 87,471 um2). The chains fit again::

   PASS scan_chains: 20 chains of 752, 753, 752, 753, 753, 752, 753, 753, 433, 539, 539, 753, 752, 753, 753, 752, 753, 753, 752, 753 flops, 0 scan flops unchained []
   PASS slvt_share: 9.9% SLVT of 123641 cells, limit 32%
   14 passed, 0 failed

The core domain has 12,798 flops on 17 chains, the sample domain 1,078 on
2 and the fabric domain 433 on 1.

Timing
------

Before the repair at the end of detailed placement, 11 endpoints failed,
the worst by 25.6 ps. The repair limited to threshold-voltage swaps and
upsizing resized 5 cells::

   [INFO RSZ-0094] Found 11 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -25.627 |    -3714.6 |     -150.5 |     11 | u_corr_0.first_sum\[15\]$_DFF_P_/D
       final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    0.876 |    -3620.0 |        0.0 |      0 | u_cordic.rotate_y\[0\]\[17\]$_DFF_P_/D

``make timing-report`` on the placed database (both corners, placement
parasitics, the flow's SDC with 5% derate and 28.3 ps of uncertainty)::

   timing: design 3_5_place_dp.odb
   tns max -1.70
   wns max -1.05
   worst slack min -12.23
   timing: 3 failing endpoints by unit
   timing: 123641 standard cells, 12247 SLVT (9.9%)

The worst path is a correlator's carry-propagate addition after its
carry-save register (873.9 ps against 872.9 ps required). Placed setup
timing is within 0.1% of the period, against the 5% asked of placement.
Hold (-12.2 ps at the fast corner) is left to the repair after the clock
tree.

.. list-table:: Worst setup slack at the slow corner before the tree
   :header-rows: 1

   * - Run
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 03
     - fd501f3, byte multipliers
     - -213.4
     - -72.6
     - over 1,000
   * - 04
     - b5a4222, pipelined
     - -201.7
     - -40.0
     - 816
   * - 05
     - 5526968, pipelined, flops cut
     - -1.1
     - -0.002
     - 3

Run 04's worst paths were the complex multipliers' and squarers' final
additions after four or three registered carry-save rows. With two rows
registered, the second stage is a plain carry-propagate addition, and ABC
maps it well enough.

Not checked here: the clock tree, routing and sign-off of this netlist.
