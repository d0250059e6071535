Run 21: the prefix-decision ECO on release 1.0's database
==========================================================

Run 21 is the first physical run of the prefix-decision ECO. It starts from
release 1.0's final database as run 19 rebuilt it
(``results/asap7/iqa/eco/6_final.odb``), with the patches of ``eco/``
applied to a copy of the sources under ``build/prefix_eco/src``.

The patch
---------

The patched RTL was synthesized with the release's settings (6 minutes).
``flow/prefix_eco_patch.py`` then compared it with release 1.0's
synthesized netlist, register by register with every register cut: a
miter of 378,938 and gates, one output for each of 15,883 register,
clock-gate, macro and port inputs, which ABC's ``&fraig -x`` and
``&sat -a -z`` took in 23 seconds. The flat synthesis maps the same logic
differently once any of it changes, so names and structures do not match
and only the proof tells the changed registers apart. A trial change of
one condition in the loop gave 84 changed registers, the two loops'
``predicted_end`` among them, and the unchanged RTL gives an identical
netlist, so the comparison has nothing to find there.

::

   prefix_eco_patch: miter of 378938 and gates, 15883 compare points
   prefix_eco_patch: 478 of 15883 compare points not proved equal
   prefix_eco_patch: 478 registers changed, 204 added, 0 removed
   prefix_eco_patch: 6398 cells to add (204 registers), 2220 to remove, 6398 new nets, 478 register pins and 0 scan inputs reconnected, 204 new flops stitched

.. list-table::
   :header-rows: 1

   * - Unit
     - Changed registers
     - New registers
   * - ``u_corr_0``, ``u_corr_1``
     - 177 each (the multiplier operands, the squarer's operand, the adder's addend)
     - 96 each (``sample_r_n``, ``energy_delayed``, ``test_xsq`` and three gate and clear flops)
   * - ``u_loop_0``, ``u_loop_1``
     - 62 each (``predicted_end``, the counts, lock, the window's results)
     - 6 each (``flat``, ``early``, ``settled`` and three test flops)

The new cones end at registers, macros and ports, and every net there is
the routed database's own. The release's cells that drove only the old
cones (2,220) are removed. Each new flop is a scan flop of the same drive
and threshold, clocked from the leaf net of the nearest register on its
clock, and stitched ahead of the nearest flop of a clk_core chain that has
room under 800.

Targets set from the patch
--------------------------

The ECO configuration's goals on the frozen figures were set from these
counts before the physical run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - cells_added
     - at most 8,000
     - the patch's 6,398, and a quarter again for the repair's buffers
   * - cells_removed
     - at most 2,250
     - the patch's 2,220; the repair removes no cell of the start
   * - cells_resized
     - at most 2,000
     - sizing on the paths through the 682 changed and new registers
   * - cells_moved
     - at most 500
     - start cells are held; a resized one moves only where it no longer fits
   * - nets_rerouted
     - at most 40,000
     - the edit's 32,744 nets with their neighbours', and the repair's

The edit
--------

``flow/prefix_eco.tcl`` applies the edit to a copy of the start database
(variant ``prefix_eco1``). The new cells start at the mean place of the
start cells and pins that they meet, and 1,254 that land on an SRAM are
moved to its nearest edge first, since the SRAMs are wider than the
legalizer reaches. On placement estimates the new cones then read

::

   worst slack max -117.6
   tns max -6755.2
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 230 buffers.
   [INFO RSZ-0051] Resized 283 instances: 60 up, 0 up match, 0 down, 223 VT
   worst slack max 10.0
   tns max 0.0

at the 10 ps margin of the base flow. With the fill taken out, the
legalizer placed all 6,801 new, resized and moved cells with every other
start cell held (largest move 31.7 um). The wires came off 33,215 nets:
those of the new and changed cells, of the cells beside them within 1 um,
and of the 1,143 start cells whose pins the repair moved to other nets
(swapped pins, removed buffers).

Three tries of the edit failed and were mended:

- The legalizer could not place a cell that started inside an SRAM
  (DPL-0036), and then 77 cells where only the fill under each new cell
  had been cleared. The SRAM move and taking out all fill mended both.
- The incremental global router had not finished the 32,744 changed nets
  after 62 minutes (it was in FastRoute's maze routing), and a first try
  of it crashed in ``GlobalRouter::updateDirtyRoutes`` after nets had
  been deleted during the incremental step. ``global_route`` on the edited
  database keeps every wired net and routes only the nets without wires
  (30,522), in 1 minute with no overflow, so the edit now does that, and
  deletes the emptied nets after routing.
- The first detailed routing stopped after its third pass with DRT-0206
  (a pin not visited on three nets of start cells). The repair had
  swapped those cells' pins without touching the cells themselves, so
  their nets kept their old wires. The edit now compares every start
  cell's pins and nets before and after, and unroutes every net that
  changed.

Stage times
-----------

On this machine, with the ECO's function checks and other runs beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - copy, patches and cases (``make prefix-eco-src``)
     - 1
   * - synthesis of the patched RTL
     - 6
   * - netlist dumps and the ABC proof
     - 2
   * - the edit: repair, legalization, global routing
     - 8
   * - detailed routing of the edit, first try (DRT-0206 after three passes)
     - 28
   * - the edit again, with the rewired nets
     - 8
   * - detailed routing of the edit, second try (unfinished, below)
     - over 90

Where the run stands
--------------------

The second detailed routing passed the third pass that had stopped the
first, but it converges slowly. Its violation counts after each pass were

::

   26690 5512 3921 2337 2151 1962 1836 1772 1728 1704 1704 1678 1651

and it was still running, in its fourteenth pass, when this record was
written. The likely cause is the global routing of the edit: it routes
the 30,522 unwired nets as if the wired ones used no tracks (usage 5.29%
in its report), so the guides of the new nets around the correlators run
through tracks that the kept wires hold. Not done in this run: the
extraction of the edit, release 1.0's ECO pass on it, the GDS, the views,
the frozen table's exceptions (``make prefix-eco-frozen``) and the ECO's
sign-off. There is no routed database and no layout picture of the ECO
yet, and no figure of its timing after routing.

The next run should give the global router the kept wires' usage, for
example by routing the edit incrementally with far fewer unrouted nets
(the 1 um neighbours alone account for 11,000 of them), and judge the
result at global routing before detailed routing starts.
