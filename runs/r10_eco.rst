Run 10: the ECO stage again, with hold margin at the SRAMs and a split clock leaf
===================================================================================

Run 09 left two timing misses that came from its own ECO stage: hold at FF
on 48 SRAM inputs (-12.9 ps), because the stage repaired hold before its new
SRAM clock wires had parasitics, and 2 clock pins at 60.7 ps against the
60 ps clock slew limit at TT. Run 10 takes run 08's routed database
(``base/6_1_fill.odb``, RTL of commit 5526968, flow of commit 92eae2e)
through the ECO stage of commit 5bc7cf2, which adds two steps, then the
final report, the GDS merge and one full
``signoff run signoff/iqa.toml -j 10 --record``. The
hand-off views and the project's own checks ran beside it. Nothing before
the ECO stage was run again, so the synthesis is still that of runs 08 and
09, not that of commit 6c78e26 (run 11).

.. image:: img/r10_eco_cells.png
   :width: 700

The picture marks in red the 705 cells that the ECO added or resized: hold
buffers at the SRAMs' inputs along the macros' pin edges, and at the ports
on the west and south edges.

Changes
-------

- Hold margin at the SRAMs. While hold is repaired, each SRAM clock pin
  carries 25 ps of hold uncertainty (``IQA_ECO_SRAM_HOLD_MARGIN``), which
  stands for the delay of its new, unextracted clock wire. Run 09's
  extracted timing showed at least 17 ps of it (a miss of 12.9 ps after a
  4 ps margin); on the worst path the wire alone took 15.8 ps at FF. The
  uncertainty is removed after the repair and is not in any SDC.
- Clock slew. Where a register's clock pin is slower than 45 ps at the slow
  corner (``IQA_ECO_CLOCK_SLEW``), its leaf net's loads are split in two by
  position and the far group gets a copy of the leaf buffer, fed from the
  same net, so no stage is added. Clock gates are left out, because their
  pins sit on the tree's upper levels; a first trial that split them moved
  setup from +8.5 to 0.0 ps. One leaf qualified, the one behind run 09's
  slow pins::

     eco: clknet_leaf_20_clk_fabric (52.301067 ps at u_host.u_ahb.ahb_hreadyout$_SDFF_PP0_/CLK): 3 of 11 loads to eco_clock_clone_0

  The leaf buffer sits at (71, 61) um among the bridge's registers, and
  its three far loads (``ahb_hreadyout``, ``ahb_hresp`` and ``irq``) lie
  45 to 70 um west of it.

The rest of the stage is as in run 09. Its log::

   eco: before the ECO
   worst slack max 2.3
   worst slack min -26.9
   eco: 15 SRAM clock buffers
   eco: 1 clock buffer copies
   eco: net14892: 127 loads of place14893 (BUFx10_ASAP7_75t_L) split over 4 drivers
   eco: net15392: 79 loads of place15393 (BUFx10_ASAP7_75t_L) split over 2 drivers
   eco: with 25 ps of hold uncertainty at the SRAM clock pins
   [INFO RSZ-0046] Found 607 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 685 hold buffers.
   eco: after repair
   worst slack max 8.5
   worst slack min 4.0
   eco: 705 changed cells, 12397 cells beside them, 17093 nets to route again (16388 had wires)

The margin doubled the hold buffers (685 against 325 in run 09) and left
setup where it was. All 705 cells were legalized with every other cell
locked (largest move 22.8 um).

Routing
-------

``make eco`` started from an empty list of stuck cells and met the same two
cells as run 09, one routing run each::

   [ERROR DRT-1231] Pin u_host.u_ahb.event_last\[9\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_fifo_1.memory\[3\]\[15\]$_DFFE_PP_/SI does not have access point

The first run stopped after 19 minutes, the second after 56 (in its third
pass), and the third ended clean (0 markers, 0 antenna violations, 732.5 mm
of wire) after 72 minutes. All three ran on 8 threads beside another flow
of 12, so the times are long; the retry loop in ``make eco`` is what lets a
clean build finish without a hand-written list.

Sign-off
--------

``signoff run signoff/iqa.toml -j 10 --record`` on ``eco/6_final.odb``
and ``eco/6_final.gds`` took 83 minutes (beside another flow) and ended::

   SIGNOFF FAIL iqa (not signed off): 25 passed; failed: clocks; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks failed only on its own pending row (``nothing fails under the
pending row iqa:clocks:slew/*: remove the row``), which is gone: the split
leaf took run 09's two slow clock pins under the limit. The record run
wrote ``runs/signoff.csv``. By group:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - lock, design, size, structure, crossings, equiv, bench, coverage
     - pass; bench 17 of 17, lines 98.5%, branches 96.4%
   * - mutants
     - pass: 86.7% of all and 75% of control mutants, as in run 09
   * - gatesim
     - pass, 24 of 24 items
   * - placement, macros, grid, routing, electrical, parasitics, corners
     - pass: 138,142 cells, 0 router violations, 732.5 mm of wire
   * - power, ir
     - pass: 134.9 mW on the workload at TT; static drop 1.86% on VDD and
       2.34% on VSS (16.4 mV at the working memory's bank 3)
   * - drc, lvs
     - pass: the deck on 224 of 1,120 windows, 73,373 markers in the 17
       rules that stock blocks break too (not judged); LVS 7 of 7
   * - sdc, constrained, exceptions, goals
     - pass
   * - clocks
     - pass but for the stale row
   * - slack
     - open, see below
   * - rtl
     - open: 2,346 registers, as in runs 08 and 09 (same synthesis); run 11
       has the fix

Slack, worst per mode and corner (ns):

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
     - +0.0095
     - +0.2013
     - +0.2687
     - +0.0060
     - +0.0048
     - -0.0038
   * - shift
     - +4.9003
     - +5.1266
     - +5.2516
     - -0.0207
     - -0.0241
     - -0.0244

The SRAM inputs, which held all 48 hold misses of run 09, now pass. Two
new groups miss, both below clocks that the ECO changed::

   hold/func/FF: -0.003817 ns, u_dline_1.u_bank_0/wdata_q[22]$_DFF_P_/QN to u_dline_1.u_bank_0/wdata_q[20]$_DFF_P_/SI; 4 of 29774 endpoints miss
   hold/shift/FF: -0.024439 ns, scan_in[17] to u_host.u_ahb.ahb_hreadyout$_SDFF_PP0_/SI; 5 of 29794 endpoints miss

``ahb_hreadyout`` is one of the three registers that moved to the copy of
their leaf buffer. The copy stands at their centre, about 60 um west of
the leaf buffer, and the stage timed its new wires without parasitics, so
the register's clock came about 28 ps later at FF than the repair assumed
(a miss of 24.4 ps after a margin of 4). The four
``wdata_q`` hops sit beside the bank whose SRAM got a clock buffer of its
own; the buffer's input adds load and wire to the net above their leaf,
which most likely explains their 3.8 ps. Commit cd08567 puts hold
uncertainty on the registers of a leaf copy (35 ps) and on every register
below a net that feeds a new buffer (10 ps, 1,500 pins here). Run through
its repair step on run 08's database, it inserted 694 hold buffers (685
here); it has not been routed or signed off.

Before any ECO, nothing timed this path: the flow's SDC had no hold check
at the scan ports, and run 08 missed there by 27.1 ps. The ECO stage lifts
that exception (``unset_path_exceptions -hold``) and repaired the path in
its own view, where the leaf copy's wire was not yet extracted. Commit
7b87bde keeps the check in the flow's SDC, so that the flow repairs these
paths before the ECO.

Setup at SS is +9.5 ps (+8.6 in run 09). The hand-off views were rebuilt
from this database, and every own check passed: scan through 20 of 20
chains, nothing above M7, clock insertion and port-register spread and its
negative run, the floorplan (14 of 14: 52.00% starting utilization, 9.4%
SLVT of 138,142 cells, every pin on its side), loop latency and four-state
reset, each with its negative run.

Not run
-------

``make signoff`` from a clean checkout: this run judged a database that
was built stage by stage, and everything before the ECO is run 08's.
