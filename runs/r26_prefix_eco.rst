Run 26: the ECO's timing passes with no router stop
===================================================

Run 26 builds the ECO's timing ECO and its hold pass again at commit
9eab060, whose routing first takes the wires off the kept nets that
would stop the router (``flow/eco_pin_tiles.tcl``). It starts from run
24's edit (variant ``prefix_eco1``) and from the timing ECO's unrouted
database that run 24's ``flow/eco.tcl`` wrote (``prefix_eco2``); neither
was run again, since their inputs did not change and the search finds
no net on the edit's database (below). ``make prefix-eco`` then ran the
timing ECO's routing, report and extraction, the hold pass, its routing,
report and GDS, at 12 threads.

Why the router stopped
----------------------

Runs 24 and 25 stopped the router once in each timing pass, on the same
pin::

   [ERROR DRT-1231] Pin u_fft.g_cmul\[1\].u_cmul.operand_re\[12\]$_DFF_P_/SE does not have access point

By the router's source, it prints this when it takes a pin into one of
its tiles and none of the pin's access points lies in the tile's box. In an
incremental run its first pass cuts the die into tiles of 7 global
routing cells (3.99 um) from the lower left corner, each box holding its
own edges, and it takes into a tile every pin on which a kept wire inside
the tile ends. The flop's scan-enable net ``net18573`` kept an M2 piece
from x 279.300 um, which is a tile edge, to 279.729 um. That piece lies
in the tile to the right of the edge and ends on the flop's M2 pin, which
reaches from 278.311 to 279.329 um, while the pin's access point is at
278.325 um in the tile to the left. The tile to the right takes the pin
without an access point, and the router stops.

``flow/eco_pin_tiles.tcl`` reads every kept wire and lists the nets with
a wire piece or via of that kind, judged on each pin's preferred access
point (the one the database keeps). With ``IQA_ECO_PIN_TILES=7``, which
``eco/prefix_eco.mk`` sets for the ECO's three routings,
``flow/eco_route.tcl`` takes their wires off before its first try. On the
timing ECO's unrouted database it finds three scan-enable nets, the one
above and two more of the same kind::

   eco_pin_tiles: net18467 on u_fft.u_sched.now\[2\]$_SDFF_PP0_/SE: seg M2 ends at (103740, 54045) in tile (25, 13), access point at (104733, 54045)
   eco_pin_tiles: net18524 on u_fft.u_power.power\[2\]\[11\]$_DFF_P_/SE: seg M2 ends at (215460, 72855) in tile (53, 18), access point at (215469, 72783)
   eco_pin_tiles: net18573 on u_fft.g_cmul\[1\].u_cmul.operand_re\[12\]$_DFF_P_/SE: seg M2 ends at (279300, 43695) in tile (70, 10), access point at (278325, 43623)
   eco_route: 3 nets end on a pin at a router tile's edge away from its access point; their wires were cleared

The other two did not stop runs 24 and 25, so the search lists more than
the router needs; it lists no net on the edit's database (run 24's edit
routed with no stop) and none on the hold pass's database in this run.
An earlier form of the search, which also took wire ends inside a tile,
listed 3,582 nets on one of these databases and was dropped.

Release 1.0's ECO passes (``eco1`` and ``eco``) do not set
``IQA_ECO_PIN_TILES``, so release 1.0's database does not change. On
their unrouted databases the search finds ``net18573`` alone, the first
stop of runs 16 and 18. Those runs' first pass then stopped on four SI
pins (``u_corr_1.left[1][9]`` and three more); in this build's logs of
that pass each of those stops came in the router's third iteration, on
wires that the router had drawn earlier in the same try.
At ``u_corr_1.left[1][9]`` the SI net's M2 piece ends at x 188.670 um, a
global routing cell's edge that is not an edge of the first pass's tiles
but is one for tiles shifted by 5 cells. The router's iteration schedule
was not read, so this is not confirmed, and no clearing before routing
can reach such wires.

The timing ECO
--------------

Run 24's timing ECO (65 changed cells, 63 of them hold buffers, 1,441
cells beside them, 2,391 nets to route again) with the three nets above
cleared, routed in one try::

   3,006  305  168  14  0       (run 24, second try: 3,047  287  177  9  0)

The hold pass
-------------

The same ECO pass on the routed and extracted timing ECO read what run
25's did and made the same change::

   worst slack max 13.1
   worst slack min -5.0
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack min 4.1
   eco: 2 changed cells, 69 cells beside them, 134 nets to route again (130 had wires)

The search listed no net, and the routing converged in one try::

   263  46  48  3  3  0           (run 25, second try: 374  56  67  4  4  0)

Neither routing of this run stopped on a pin without access point.

.. image:: img/r26_eco.png
   :width: 700

The ECO's cells in red against release 1.0's database
(``flow/draw_layout.py``): 10,741 cells new or resized.

Stage times
-----------

On this machine, at 12 threads, beside the checks of the patched copy (3
threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - timing ECO: routing, one try, with the search (2.5)
     - 27
   * - report and extraction
     - 15
   * - hold pass: timing and repair
     - 6
   * - routing, one try, with the search
     - 26
   * - report, extraction and GDS
     - 15
   * - views (three at a time, 4 threads each)
     - 6
   * - frozen table
     - 1

Sign-off
--------

``signoff run signoff/iqa_prefix_eco.toml -j 11 --record`` on this
database, its views and the patched copy, beside the ECO's own layout
checks, ran 66 minutes::

   PASS  lock, rebuilt, size, placement, structure, design, grid, frozen,
         lvs, equiv, crossings, electrical, parasitics, slack, corners,
         coverage, bench, rtl, power, macros, gatesim, exceptions,
         constrained, clocks, sdc, ir, routing, drc, mutants, goals
   N/A   antenna, levels, faults, record
   SIGNOFF PASS iqa_prefix_eco: 30 passed; not applicable: antenna, levels, faults, record

Its 15 figures are the rows ``iqa_prefix_eco`` of ``runs/signoff.csv``
(commit 9c12856); against run 25's, setup, hold and wire length moved.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 18)
     - Run 25
     - Run 26
   * - setup, SS, func
     - +26.2 ps
     - +13.1 ps
     - +13.1 ps
   * - hold, FF, func
     - +3.7 ps
     - +4.1 ps
     - +4.0 ps
   * - hold, TT and SS, func
     - not read
     - +7.2 and +9.6 ps
     - +7.1 and +9.5 ps
   * - cell area
     - 17,930 um2
     - 18,508 um2
     - 18,508 um2
   * - wire length
     - 677,458 um
     - 718,304 um
     - 718,307 um
   * - power (TT)
     - 134.2 mW
     - 135.2 mW
     - 135.2 mW

The worst hold endpoint at FF is now
``u_fft.u_power.partial[1][27]`` SI, from ``u_acc.u_bank_2/rdata[33]``.

.. list-table::
   :header-rows: 1

   * - Goal
     - At most
     - Run 25
     - Run 26
   * - cells added
     - 13,000
     - 10,568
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
     - 38,144
     - 38,082

In this run, coverage by the design's own bench alone is 98.8% of lines
and 96.7% of branches, and the bench's runs took 43 s.

Then ``signoff run signoff/iqa_prefix_eco.toml -j 14 --release`` on the
same build, with ``runs/signoff.csv`` at commit 9c12856, ran 51 minutes
alone and gave SIGNOFF PASS, its record check included (17 of 17 items:
every figure equal to the recorded one)::

   SIGNOFF PASS iqa_prefix_eco: 31 passed; not applicable: antenna, levels, faults

At the release bars, coverage by the design's own bench is 98.78% of
lines and 96.73% of branches (at least 90), and mutants 86.7% (at least
85) and 75.0% of control mutants (at least 70).

The ECO's own checks
--------------------

Each ``make prefix-eco-check-*`` ran on this database and the patched
copy, one after another at 3 threads, beside the stages above and the
sign-off run, and passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seconds
   * - loop-latency and its negative run
     - 42 and 8
   * - reset-x and its negative run
     - 119 and 21
   * - reset-stream and its release run
     - 596 and 3
   * - rec-drop and its release run
     - 38 and 34
   * - num-cmul-3 and its release run
     - 715 and 7
   * - rtl-equiv
     - 669
   * - detection, its negative run and its release run
     - 675, 93 and 799
   * - scan (20 chains, 14,773 flops), layers, floorplan-final
     - 17, 33 and 18
   * - clocks
     - 284
   * - views-lef, views-gds and views-timing
     - 1, 8 and 863

check-clocks passes with its one listed miss, clk_core's skew of 102.9 ps
at SS and 81.8 ps at FF (run 25: 103.1 and 81.9; listed up to 103.8)::

   clocks: MISS clk_core-skew 102.9 ps, over the target of 65.0 ps at slow (worst setup path, at u_fft.x_re[16]$_DFF_P_/D)

The time of make signoff
------------------------

``make signoff`` was not run whole. From the stage times of run 18
(release 1.0), run 24 (the ECO up to its timing repair) and this run, the
chain that it runs one stage after another takes about 8 hours on this
machine, against the 5 hours 30 minutes aimed at:

.. list-table::
   :header-rows: 1

   * - Stages one after another
     - Minutes
     - Run
   * - release 1.0: synthesis to the second ECO pass and the views
     - 149
     - 18
   * - ECO: synthesis, edit, its routing and report, timing repair
     - 84
     - 24
   * - ECO: timing routing and report, hold pass, routing, report, GDS,
       views and frozen table
     - 96
     - 26
   * - ECO: sign-off with --record
     - 66
     - 26
   * - ECO: own checks, one after another (3 threads, beside other work)
     - 84
     - 26

Release 1.0's sign-off and own checks (about 50 minutes in run 18) run
beside the ECO's build and are not on that chain. Two changes would
take about 84 minutes off it without changing either database: the
checks of the patched copy (64 minutes), which read only the copy and its
synthesis, beside release 1.0's flow, and the ECO's layout checks (20
minutes) beside its sign-off. They were not made, and the chain would
still take about 6 hours 35 minutes. The rest is routing: release 1.0's first ECO pass
routes in six tries (68 minutes with its report) and the ECO's three
routings take 37, 27 and 26 minutes.

What was not done
-----------------

- ``make signoff`` was not run whole from a clean checkout, and by the
  estimate above it takes longer than the 5 hours 30 minutes aimed at.
- This build was made in stages on one machine: run 24's synthesis,
  edit and timing repair at commit d0a49c1, and this run's routings and
  hold pass at 9eab060, with run 25's files of the variants
  ``prefix_eco2`` and ``prefix_eco`` moved aside by hand.
- Release 1.0's ECO passes still stop the router; see above.
