Run 09: the ECO stage on run 08's routed database, and sign-off
=================================================================

Run 08's routed database (``base/6_1_fill.odb``, RTL of commit 5526968,
flow of commit 92eae2e) went through the ECO stage of ``make eco`` as
committed in b347e76 (``flow/eco.tcl`` and ``flow/eco_route.tcl``, flow
variant ``eco``), then the final report, the
GDS merge and ``signoff run signoff/iqa.toml --record`` (every group, one
run, 12 jobs). The hand-off views and the project's own checks ran beside
it. Nothing before the ECO stage was run again.

.. image:: img/r09_eco_cells.png
   :width: 700

The picture marks in red the 344 cells that the ECO added or resized
(``IQA_DRAW_SINCE`` in ``flow/draw_layout.py``); grey cells are logic,
blue, green and orange the scan flops of clk_core, clk_sample and
clk_fabric, purple the SRAMs.

What the stage changed
----------------------

The stage reads the parasitics that run 08's final report extracted, which
are the same file that sign-off read at every corner, so its first timing
is sign-off's: setup +2.3 ps, 61 pins over the 0.32 ns slew limit
(``place14892/A`` at 349.8 ps). Its hold (-26.9 ps) includes the scan
inputs, whose hold exception in the flow's SDC it takes off::

   eco: before the ECO
   worst slack max 2.3
   worst slack min -26.9

- SRAM clocks: each of the 15 SRAMs got a ``BUFx12_ASAP7_75t_L`` of its
  own, fed from the net ahead of the leaf buffer whose net clocked it and
  placed beside that leaf buffer, e.g.
  ``u_dline_1.u_bank_0/u_mem clocked from clknet_6_7_0_clk_core_regs
  through eco_sram_clkbuf_6 (was clknet_leaf_74_clk_core_regs)``. Setup and
  hold did not move.
- Slew: the 61 pins hang on two nets, each driven by a ``BUFx10`` from
  placement repair (``net14892``, 127 loads; ``net15392``, 79 loads). Each
  buffer was cloned and its loads split by position, at most 40 a driver,
  with every copy fed from the buffer's input, so no stage was added. The
  first net feeds the working-memory read multiplexers behind
  ``u_fft.u_wmem.u_bank_0/rvalid``, which held the worst setup path of run
  08, and setup rose from +2.3 to +8.5 ps::

      eco: net14892: 127 loads of place14893 (BUFx10_ASAP7_75t_L) split over 4 drivers
      eco: net15392: 79 loads of place15393 (BUFx10_ASAP7_75t_L) split over 2 drivers

- Hold: ``repair_timing -hold`` with a margin of 4 ps over the slow and
  fast corners::

      [INFO RSZ-0046] Found 302 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 325 hold buffers.
      eco: after repair
      worst slack max 8.5
      worst slack min 4.0

Every other cell was LOCKED while the 344 new cells were legalized (largest
move 9.5 um). The wires came off 11,549 nets: those of the changed cells
and of the 7,512 cells within 1 um of one.

Routing
-------

The stage first routed in the same session as its changes. Its first two
runs stopped on a pin without access point (DRT-1231) on a cell that the
ECO had not touched, whose net was to be routed again while kept wires of
other nets crossed the pin, and the script's own retry then failed (it read
the router's message from a log not yet written, then looked the cell up
under a wrongly unescaped name)::

   [ERROR DRT-1231] Pin u_host.u_ahb.event_last\[9\]$_DFF_P_/SE does not have access point

The third run took the wires off the nets of every cell within 2 um of that
cell and called ``detailed_route`` again in the same session. That call
stopped on a second cell in its third pass::

   [ERROR DRT-1231] Pin u_fifo_1.memory\[3\]\[15\]$_DFFE_PP_/SI does not have access point

and the third call fell from 14,827 markers to 732 in five passes and then
stayed there, each pass taking under a second, so the run was stopped.

The stage is now two scripts: ``eco.tcl`` writes ``eco/6_2_eco_unrouted.odb``, and
``eco_route.tcl`` routes it, adds any cell that stops the router to
``6_2_eco_stuck.txt`` and stops; ``make eco`` runs it again from the same
database, with the nets of every cell within 2 um of a listed cell
unrouted, up to six times. In this run the list was written by hand with the two cells above, which
the earlier runs had named, so one routing run served (337 nets cleared
around them); from a clean build, ``make eco`` finds them itself, at the
cost of a routing run each, and whether it meets the same two cells was not
tried. It ended clean after eight passes, in 29 minutes on
13 threads with 16.9 GB at its peak::

   [INFO DRT-0199]   Number of violations = 14095.
   [INFO DRT-0199]   Number of violations = 1204.
   [INFO DRT-0199]   Number of violations = 722.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The wire is 732.2 mm (735.7 in run 08).

Sign-off
--------

``signoff run signoff/iqa.toml -j 12 --record`` on ``eco/6_final.odb`` and
``eco/6_final.gds`` took 67 minutes and ended::

   SIGNOFF FAIL iqa (not signed off): 24 passed; failed: electrical, record; open: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Electrical and record failed only on their own pending rows, which nothing
failed under any more (``nothing fails under the pending row
iqa:electrical: remove the row``); both rows are gone. ``--only
electrical`` with the row removed then passed (13 of 13 items), and the
record run wrote ``runs/signoff.csv`` (15 figures). By group:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result
   * - lock, design, size, structure, crossings, equiv, bench, coverage
     - pass; bench 17 of 17 in 51 s, lines 98.5%, branches 96.4%
   * - mutants
     - pass: 86.7% of all and 75% of control mutants by the main bench
       alone; survivors as in run 08 (6, 15, 20, 28; 90, 96, 100, 101,
       104)
   * - gatesim
     - pass, 24 of 24 items (the 12 runs on the synthesized and the final
       netlist)
   * - placement, macros, grid, routing
     - pass: 137,781 cells placed legally, 0 opens, 0 shorts, nothing
       above M7
   * - power, ir
     - pass: 134.9 mW on the workload at TT; static drop 1.86% on VDD and
       2.34% on VSS (16.4 mV, at the working memory's bank 3)
   * - drc, lvs
     - pass: the deck on 224 of 1,120 windows, which sign-off draws, with
       73,406 markers in the 17 rules that stock blocks break too (not
       judged); LVS 7 of 7
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - electrical
     - pass (``--only electrical``); 61 pins over the slew limit in run 08
   * - slack
     - open: setup passes everywhere, +8.6 ps at SS
       (``u_dline_1.prefetch_double[2]``), +200.9 ps at TT, +271.1 ps at
       FF. Hold passes at SS (+5.7 ps) and TT (+4.9 ps) and misses by 12.9
       ps at FF in both modes, on 48 endpoints that are all SRAM inputs
   * - clocks
     - open: 2 of 14,306 clock pins at 60.7 ps against 60 at TT
       (``u_host.u_ahb.ahb_hreadyout``); 11 at 81.0 ps in run 08
   * - rtl
     - open: 2,346 registers, as in run 08; see below
   * - goals
     - pass: SRAM area 29,451 um2, transform 21,697 cycles

The FF hold misses come from the ECO itself. Every SRAM's clock now runs
through its new buffer and a wire that the stage timed without parasitics,
so the SRAMs' clocks arrive later than the stage's repair assumed. The
worst path (``hold.rpt``, func, FF)::

    10   41.7155    0.0195    0.0237    0.2219 ^ clkbuf_6_57_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
     1   27.4935    0.0200    0.0378    0.2596 ^ eco_sram_clkbuf_9/Y (BUFx12_ASAP7_75t_L)
                    0.0387    0.0158    0.2754 ^ u_fft.g_cmul[0].u_cmul.u_table/u_mem/clk (fakeram_256x64)
   ...
                                       -0.0129   slack (VIOLATED)

The 48 endpoints: 21 on the delay-line banks, 20 on the twiddle tables, 6
on the accumulators and 1 on the working memory. The fix is a second round
of hold repair on the ECO database with its own extraction (or parasitics
estimated for the new clock nets before the repair); it was not run.

The own checks ran on the same database, each passing: ``check-scan`` (20
of 20 chains), ``check-layers``, ``check-clocks`` and its negative run,
``check-floorplan-final`` (14 of 14; 9.5% SLVT of 137,781 cells),
``check-loop-latency`` and ``check-reset-x`` with their negative runs. The
hand-off views (``make views``) were written from the ECO database.

The RTL comparison
------------------

The registers that fail lie mostly on small arrays that synthesis infers as
memories and then maps to flops. The synthesized netlist gives all 33 bits
of ``u_dline_0.load_left`` (three 11-bit words) the name of the first word,
``load_left[0][0]`` to ``load_left[0][32]``, while the check names the
RTL's registers by element (``load_left[2][9]``); the memory seems to be
widened to one word before it is mapped, which was not traced further. A Yosys read of the RTL lists 65 such arrays, and
they hold 506 of the 574 differing registers, 961 of the 1,032 undecided
ones, 376 of the 647 RTL registers without a partner and 236 of the 288
netlist ones.

A trial synthesis of the same RTL mapped those arrays word by word before
the synthesis script could widen them, through the flow's
``SYNTH_CANONICALIZE_TCL`` hook::

   yosys proc
   yosys opt_clean
   yosys memory_dff
   yosys memory_collect
   yosys memory_map
   yosys opt_clean

Judged on that synthesized netlist alone (``--only rtl``), 844 of 14,529
registers still fail (51 differ, 793 are unmatched or undecided), against
2,346; 372 RTL and 62 netlist registers have no partner. Two other trials
did less well: a ``keep`` attribute on every flop after ``proc`` (2,258
failing; the attribute does not reach the single-bit flops) and a
``[[retimed]]`` entry for the 87 words without a partner (1,759 failing).
None of the three is in the flow: each changes the netlist, and so every
stage after synthesis.
