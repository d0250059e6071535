Run 25: a hold pass on the ECO's routed extraction
===================================================

Run 25 continues run 24's database (commit d0a49c1's RTL and edit) with
one more ECO pass, built at commit 9be460b. Run 24's timing ECO became
the variant ``prefix_eco2``, with its files moved there unchanged, and
release 1.0's ECO pass (``flow/eco.tcl``, hold margin 4 ps, SRAM hold
uncertainty 8 ps) ran once more on its routed extraction into the
variant ``prefix_eco``, which sign-off, the views and the frozen table
read. The synthesis, the edit and the timing ECO were not run again.

Why run 24 missed hold
----------------------

Sign-off read -5.0 ps at FF from ``u_dline_1.tag_written[7]`` to
``tag_written[8]``. The probe ``flow/probe_hold_count.tcl`` on run 24's database, with the flow's
SDC and the final report's extraction read for both corners, gives the
same -5.0154 ps at the fast corner.
On the edit's extraction (``prefix_eco1``), before the timing ECO, the
same path read +4.2 ps, and the timing ECO added nothing on it. The clock
arrivals at both flops are the same in both (204.1 and 260.1 ps); the
data path is not::

                                   edit, extracted   timing ECO, routed
   tag_written[7] CLK to QN        48.0 ps           42.8 ps
   _117351_ (INVx1)                16.1 ps           12.3 ps
   slack                           +4.2 ps           -5.0 ps

The flop's output net ``_008428_`` had its wires taken off by the timing
ECO, as the net of a cell beside a new hold buffer, and was routed again
(its length is within 0.1% of before). The timing ECO times its hold
repair before routing, with the old extraction of such a net, so a path
through a neighbour's net can move after the repair without being seen.

At FF, the same probe gives these counts of
hold endpoints below each slack (``sta::find_timing_paths``, one path
for each endpoint):

.. list-table::
   :header-rows: 1

   * - Database
     - below 0 ps
     - below 4 ps
     - below 8 ps
     - below 10 ps
   * - edit, extracted (``prefix_eco1``)
     - 27
     - 45
     - 173
     - 311
   * - timing ECO, routed (``prefix_eco2``)
     - 1
     - 2
     - 135
     - 281
   * - hold pass, routed (``prefix_eco``, this run)
     - 0
     - 0
     - 135
     - 274

The hold pass
-------------

The same pass, on the routed and extracted timing ECO, finds two hold
endpoints, the failing one and one at +3.1 ps, and changes nothing
else::

   worst slack max 13.1
   worst slack min -5.0
   eco: 0 nets drive pins over the slew limit
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack min 4.1
   eco: 2 changed cells, 69 cells beside them, 134 nets to route again (130 had wires)

.. image:: img/r25_hold.png
   :width: 700

The two hold buffers in red (``flow/draw_layout.py`` against the timing
ECO's database).

Its routing stopped on the same pin as the timing ECO's in run 24::

   [ERROR DRT-1231] Pin u_fft.g_cmul\[1\].u_cmul.operand_re\[12\]$_DFF_P_/SE does not have access point

That flop stands 143 um from the nearer of this pass's two buffers (and
10.4 um from the nearest of the timing ECO's), and its scan-enable net
(``net18573``, 54 pins) kept its wires in this pass, so the stop does not
come from a change near it or from a net that the pass unrouted. The stop
comes in the router's first pass, at 20% of the block, and the wires that
run 24's second try left around this flop gave it no access point again
in this pass. The flop is the last cell of its row, against
the row's end cap (``PHY_EDGE_ROW_153_4_Right``), and the pin spans
278.3 to 279.4 um of the cell's 278.1 to 279.5 um. What in the wires
around it takes the pin's access points was not found. The second try,
with the 106 nets around the flop cleared, converged::

   374 56 67 4 4 0

After routing and extraction the probe reads the failing path at +7.4 ps
at FF, with
the hold buffer ``hold27096`` (BUFx2) between the flop and the inverter.

Stage times
-----------

On this machine, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - hold pass: timing and repair
     - 7
   * - routing, first try (stopped) and second try
     - 14 and 27
   * - report and extraction
     - 14
   * - GDS merge
     - 1
   * - frozen table and views (4 threads)
     - 13

Sign-off
--------

``signoff run signoff/iqa_prefix_eco.toml -j 11 --record`` on this
database, its views and the patched copy, beside the ECO's own layout
checks, ran 79 minutes::

   PASS  lock, rebuilt, size, placement, structure, design, equiv, frozen,
         grid, lvs, crossings, electrical, parasitics, slack, corners,
         coverage, bench, macros, gatesim, exceptions, constrained, clocks,
         sdc, power, rtl, routing, ir, drc, mutants, goals
   N/A   antenna, levels, faults, record
   SIGNOFF PASS iqa_prefix_eco: 30 passed; not applicable: antenna, levels, faults, record

Its 15 figures are the rows ``iqa_prefix_eco`` of ``runs/signoff.csv``
(commit 42728bb).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 18)
     - Run 24
     - Run 25
   * - setup, SS, func
     - +26.2 ps
     - +13.1 ps
     - +13.1 ps
   * - hold, FF, func
     - +3.7 ps
     - -5.0 ps
     - +4.1 ps
   * - hold, TT and SS, func
     - not read
     - +7.9 and +10.6 ps
     - +7.2 and +9.6 ps
   * - cell area
     - 17,930 um2
     - 18,508 um2
     - 18,508 um2
   * - wire length
     - 677,458 um
     - not read
     - 718,304 um
   * - power (TT)
     - 134.2 mW
     - not read
     - 135.2 mW

.. list-table::
   :header-rows: 1

   * - Goal
     - At most
     - Run 24
     - Run 25
   * - cells added
     - 13,000
     - 10,566
     - 10,568
   * - cells removed
     - 5,300
     - 5,215
     - 5,215
   * - cells resized
     - 3,000
     - 173
     - 173
   * - cells moved
     - 500
     - 14
     - 14
   * - nets rerouted
     - 55,000
     - 38,128
     - 38,144

In this run, coverage by the design's own bench alone is 98.8% of lines
and 96.7% of branches, and mutants 86.7% (all) and 75.0% (control).

Then ``signoff run signoff/iqa_prefix_eco.toml -j 14 --release`` on the
same build, with ``runs/signoff.csv`` at commit 42728bb, ran 53 minutes
alone and gave SIGNOFF PASS, its record check included (17 of 17 items:
every figure equal to the recorded one)::

   SIGNOFF PASS iqa_prefix_eco: 31 passed; not applicable: antenna, levels, faults

At the release bars, coverage by the design's own bench is 98.78% of
lines and 96.73% of branches (at least 90), and mutants 86.7% (at least
85) and 75.0% of control mutants (at least 70).

This build was made in stages on one machine: run 24's synthesis, edit
and timing ECO at commit d0a49c1, and this run's hold pass at 9be460b,
with the timing ECO's files moved to the variant ``prefix_eco2`` by hand.
It was not rebuilt from a clean checkout in one ``make`` run.

The ECO's own checks
--------------------

Each ``make prefix-eco-check-*`` that reads the layout or the views ran
alone on this database, one after another beside the sign-off run, and
passed: scan (20 chains, 14,773 flops), layers, floorplan-final, views-lef,
views-gds and views-timing. check-clocks passes with its one listed miss,
clk_core's skew of 103.1 ps at SS and 81.9 ps at FF (run 24: 103.8 and
82.5; listed up to 103.8)::

   clocks: MISS clk_core-skew 103.1 ps, over the target of 65.0 ps at slow (worst setup path, at u_fft.x_re[16]$_DFF_P_/D)

The checks of the patched copy (rtl-equiv, loop latency, the four-state
reset, detection, reset-stream, rec-drop and num-cmul-3, with their
negative and release runs) read only the copy and its synthesis, which
this run did not change; they are run 24's passes and were not run
again.

What was not done
-----------------

- The routing of both ECO passes stopped once on a pin without access
  point, the same pin, against the ECO's rule of no router stop. The
  cause was not found.
- ``make signoff`` was not run whole, so its time beside release 1.0's
  sign-off is not measured. Run 24's stages up to the timing ECO's report
  and GDS (2 hours 19 minutes) and this run's (1 hour 16 minutes) add up
  to about 3 hours 35 minutes from synthesis to views, and the sign-off
  with --record took 79 minutes.
- ``make ci-prefix-eco`` was not run on a clean clone for this run.
