Run 22: the ECO with the mends, and a trial of its edit
=======================================================

Run 22 brings the mends of design review F1 to F3 into the functional ECO
(``eco/fixes_rtl.patch``) and tries the edit's new global routing. This
machine had no build, so release 1.0's database was rebuilt first with
``make eco``, and the ECO's own run could not start until that had
finished. The edit was therefore tried on release 1.0's base variant
(``results/asap7/iqa/base/6_final.odb``, the routed database before the
release's two ECO passes) in the scratch variant ``pe_rehearsal``, with an
edit script that ``flow/prefix_eco_patch.py`` wrote against that
database. Its figures show how the edit behaves. They are not the ECO's.

The patch
---------

The first synthesis of the mended RTL made 2,488 registers differ from
release 1.0's netlist. The hold of the core reset had been written as a
new flop at the top, and synthesis merged it with a clock gate's reset
copy, which is loaded from the same signal. Every synchronously reset
core register then read its reset from another register than before, so
the proof found its next state changed, and the edit would have copied
the logic of each of them. The hold now sits in the reset synchronizer
(``HELD``), whose last stage follows the hold's result, so the register
that drives the core reset tree in the routed database keeps its name
and role. With that:

::

   prefix_eco_patch: miter of 385302 and gates, 15876 compare points
   prefix_eco_patch: 797 of 15876 compare points not proved equal
   prefix_eco_patch: 797 registers changed, 240 added, 7 removed
   prefix_eco_patch: 10180 cells to add (240 registers), 5183 to remove, 10180 new nets,
                     797 register pins and 6 scan inputs reconnected, 240 new flops stitched

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (prefix decision)
     - Run 22 (with the mends)
   * - changed registers
     - 478
     - 797
   * - new registers
     - 204
     - 240 (7 removed, renamed by synthesis)
   * - cells added
     - 6,398
     - 10,180
   * - cells removed
     - 2,220
     - 5,183

The mends change the FIFOs' read sides, the delay lines' sample path,
the event toggles and their synchronizers, and the clock gates' reset
copies. New flops of the sample and fabric domains now join chains of
their own domain. The ECO configuration's goals were set again from
these counts before any physical run (``signoff/iqa_prefix_eco.toml``):
cells added at most 13,000 (the patch and a quarter again for the
repair), removed 5,300, resized 3,000, moved 500, and nets rerouted
55,000 (run 21 took up 5.2 nets for each added cell).

The edit
--------

A first trial of the edit repaired against the SDC that the release flow
wrote, which names release 1.0's synchronizer stages one by one. The new
event synchronizers' first stages then had no crossing bound and read
-549 ps, and the repair buffered them in vain. The edit now reads the
flow's SDC again once the new cells are in, and writes it for the stages
that follow. On placement estimates:

::

   worst slack max -233.6        (before repair)
   tns max -30319.9
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 177 buffers.
   [INFO RSZ-0051] Resized 251 instances: 52 up, 0 up match, 0 down, 199 VT
   [INFO RSZ-0049] Cloned 1 instances.
   worst slack max 10.0          (after repair, at the 10 ps margin)

The legalizer placed all 10,542 new, resized and moved cells with 125,648
start cells held (largest move 34.3 um, after 1,879 new cells were first
moved off the SRAMs). The wires came off 50,183 nets: those of the new and
changed cells, of the cells beside them within 1 um, and of the 1,358
start cells whose pins the repair moved.

Global routing
--------------

Run 21's global routing kept every wired net and routed only the others,
counting none of the kept wires' tracks (usage 5.3%), so the new nets'
guides ran through full tracks and detailed routing converged slowly.
The edit now detaches every kept wire while the block is routed globally,
so that every net gets guides on the whole demand, and attaches them
again for the detailed router:

::

   prefix_eco: 91591 kept wires detached for global routing
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              884834        302514           34.19%             0 /  0 /  0
   M3             1418076        425928           30.04%             0 /  0 /  0
   M4             1616946        300176           18.56%             0 /  0 /  0
   M5             2032167        203530           10.02%             0 /  0 /  0
   M6             1916671        218568           11.40%             0 /  0 /  0
   M7             1917725         45651            2.38%             0 /  0 /  0
   Total          9786419       1496367           15.29%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1100880 um
   [INFO GRT-0014] Routed nets: 136589

It needed nine of its 30 extra iterations and 5.5 minutes, and left no
overflow. Release 1.0's own global routing read 11.94% (888,582 um).

.. image:: img/r22_edit.png
   :width: 700

The picture shows the trial's edit before detailed routing, new and
resized cells in red. The new cones sit in dense clusters next to the
correlators and along the SRAMs' edges, where the cells moved off the
SRAMs were legalized.

Detailed routing
----------------

``flow/eco_route.tcl`` on the trial's database, at 6 threads on a machine
that was also running release 1.0's rebuild and CI, finished its first
pass with more violations than run 21's:

::

   [INFO DRT-0199]   Number of violations = 38602.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      82    545      0   3608      0   2527      0    318      0     91      0      5
   Short                0   2735    108   1794     36   1505     97    956     29    843      7     19
   eolKeepOut           0   6546      0   1545      0   1516      0    453      0    335      0     18
   [INFO DRT-0267] cpu time = 02:32:21, elapsed time = 00:35:32

Run 21 had 26,690 after its first pass, on 33,215 nets against 50,183
here. So the guides on the whole demand did not lower the first pass's
count. Most violations are on M2 and M3 (end-of-line keep-outs and
shorts), which points at pin access in the clusters of new cells rather
than at track capacity, which the global router sees. The second pass
stood at 21,628 violations at 60% of its work (run 21's second pass ended
at 5,512) when the trial was stopped for the landing of this run, so
whether it converges faster than run 21 is not known.

The next run should spread the new cells before legalizing them (padding
or a density limit around the clusters, and more room beside the SRAMs),
unroute fewer neighbours (the 1 um reach takes most of the 50,183 nets),
and judge the result after the first two passes of detailed routing.

Stage times
-----------

On this machine, with other runs beside each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis of the patched RTL
     - 12
   * - netlist dumps and the ABC proof
     - 2
   * - the trial's edit: edit, repair, legalization
     - 15
   * - the trial's global routing (kept wires detached)
     - 6
   * - the trial's detailed routing, first pass (pin access included)
     - 63
   * - release 1.0's rebuild (``make eco``) to the base variant's final report
     - 145
   * - its first ECO pass, stopped in the sixth router try
     - 151

What was not done
-----------------

- Release 1.0's rebuild was stopped in its first ECO pass (the sixth
  router try) to give CI the cores, so the ECO's own edit on
  ``results/asap7/iqa/eco/6_final.odb`` has not run with the mends, and
  there is no ECO database, extraction, timing ECO, GDS, views, frozen
  exception list or sign-off.
- ``make check-clocks`` with the figure judge has not run on release
  1.0's database. On the base variant (``CLOCKS_VARIANT=base``), before
  the release's ECO passes, clk_core's skew read 102.7 ps at SS and 81.9
  ps at FF, against the 102.1 ps of run 17 that ``tb/pending`` lists, so
  the check failed on that figure alone::

     clocks: MISS clk_core-skew 102.7 ps, over the target of 65.0 ps at slow (worst setup path, at u_fft.x_re[16]$_DFF_P_/D)
     clocks: slow clk_core   72 port registers, late insertion 375.9 to 379.8 ps, mean 378.3, furthest 2.4 from the mean
       FAIL clocks-clk_core-skew missed at 102.7, listed only up to 102.1
     listed_misses: clocks FAIL
- The trial's figures (repair, nets unrouted, global routing, first pass)
  are those of the base variant, which lacks the cells of the release's
  two ECO passes.
