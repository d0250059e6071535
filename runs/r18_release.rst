Run 18: release 1.0, one clean ``make signoff``
===============================================

Run 18 is the release run of commit 2d54391, release 1.0: a fresh clone of
that commit, with ``build/`` a link to an empty folder, and one command::

   make signoff NUM_CORES=12 SIGNOFF_ARGS="--release --record"

It ran from 11:22 to 14:13 (2 hours 50 minutes) through every stage, both
ECO passes, the views and the project's own checks. Its sign-off step
stopped at once, because the ``signoff`` command refuses ``--release``
and ``--record`` together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So ``signoff run signoff/iqa.toml -j 12 --release`` then ran alone on the
same build, from 14:13, with the same output folder. It compares the
figures with ``runs/signoff.csv``, which run 17 recorded; no new record was
written.

Stage times
-----------

From the logs' times, 12 threads for the flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - stack and synthesis
     - 5
   * - floorplan, macros, taps and grid
     - 1
   * - global placement, repair and detailed placement
     - 8
   * - clock trees with repair (6,933 hold buffers, as in runs 15 and 16)
     - 5
   * - global routing
     - 11
   * - detailed routing
     - 21
   * - fill, final report and GDS
     - 6
   * - ECO pass 1 (``eco1``): repair, routing in six tries, report and GDS
     - 68
   * - ECO pass 2 (``eco``): repair, routing in two tries, report and GDS
     - 21
   * - views, three at a time
     - 3
   * - own checks
     - 21
   * - sign-off (``signoff run --release``, 12 checks at a time)
     - 29

A clean ``make signoff`` therefore takes about 3 hours 20 minutes (2 hours 50 minutes and 29) on this
machine, inside the 4 hours 30 minutes aimed at.

The ECO
-------

Pass 1 is run 16's ECO, and it did the same: 774 hold buffers with 20 ps of
hold uncertainty at the SRAM clock pins, 310 neighbours' clock nets kept,
11,348 nets routed again. Its router stopped five times on pins without
access point (DRT-1231), on the same pins as in run 16::

   u_fft.g_cmul[1].u_cmul.operand_re[12] SE
   u_corr_1.left[1][9] SI
   u_fifo_0.memory[0][21] SI
   u_fft.u_power.buffer_power[1][9] SI
   u_fft.u_twiddle_init.angle_step[18] SI

and routed clean on the sixth try. Pass 2 read pass 1's extraction
(setup +26.5 ps, hold -1.7 ps in its view), upsized the flop that drives
``u_fifo_1.memory[5][0]`` SI and inserted four hold buffers (5 changed
cells, 153 nets routed again), as in run 17. Its router stopped once and
routed clean on the second try.

The run repeats run 17: its views equal the committed ones (``rebuilt``
passes), and the layout, congestion, IR drop and worst path pictures of
its final database equal run 17's pixel for pixel
(``compare -metric AE`` reads 0 on each).

.. image:: img/r18_routing.png
   :width: 700

Sign-off
--------

``signoff run signoff/iqa.toml -j 12 --release``, 14:13 to 14:42::

   PASS  slack        36 of 36 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1628 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=17929 wire_length_um=6.7746e+05 power_mw=134.18 period_ns=0.9434 setup_slack_ns=0.026163 hold_slack_ns=0.003733 ...
   SIGNOFF PASS iqa: 30 passed; not applicable: frozen, antenna, levels, faults

Both modes and every corner pass, with the release bars. The figures equal
run 17's record: setup +26.2 ps at SS and hold +3.7 ps at FF, 677,460 um
of wire, 17,929 um2 of cells, 134.2 mW. The record check compares them
with ``runs/signoff.csv`` and passes. DRC ran on 224 of the die's 1,120
windows with no violation; the 73,922 markers in the 17 rules that stock
blocks break too are not judged by the command.

Own checks
----------

``flow/signoff.sh`` ran every own check on this build. check-rtl-equiv
proved 16,316 of 16,316 compare points equal in 249 s, and its negative
failed as it must. check-scan (20 chains), check-layers,
check-clocks-negative, check-floorplan-final, the loop latency and
four-state reset checks with their negatives, check-detection (four listed
misses) and its negative, and the views' checks with their negatives pass.
check-views-timing compared 658 arcs at each corner, the largest
difference under 0.01 ps, and the wrapper met the budgets with at least
26.77 ps of hold slack. check-clocks fails, listed in ``tb/pending``, with
run 17's figures::

   clocks: slow clk_core   period 943.4 ps, 13021 sinks, late insertion 340.2 to 408.0 ps (median 369.8), early 290.2 to 355.6 ps
   clocks: slow clk_core   skew 102.1 ps on 1934 setup paths (median 25.3, worst at u_fft.x_re[16]$_DFF_P_/D)
   clocks: FAIL clk_core skew 102.1 ps on a setup path is over the target of 65.0 ps
   clocks: slow clk_core   72 port registers, late insertion 375.2 to 379.1 ps, mean 377.6, furthest 2.4 from the mean
   clocks: slow clk_fabric skew 20.2 ps on 837 setup paths (median 1.1, worst at u_host.u_ahb.event_last[6]$_DFF_P_/D)
   clocks: slow clk_sample skew 23.8 ps on 1999 setup paths (median 7.8, worst at u_fifo_0.memory[11][19]$_DFFE_PP_/D)

What this run does not show
---------------------------

- That the sign-off verdict repeats on another machine. A clean
  ``make signoff`` of the same commit on another machine of this kind,
  every stage about twice as slow, failed ``rtl`` (564 registers in the
  check's optimised reading), and run 19 reproduced that with every
  sign-off job at half speed (``runs/r19_rtl_timing.rst``). Run 20 found
  the cause, a 30-minute limit of the command's search, and listed it
  with a reason starting with 'tool:' (``runs/r20_rtl_search_limit.rst``).
  The block is not signed off, because check-clocks and four detection
  runs are listed misses.

- The sign-off step inside ``make signoff`` did not run, because of the
  refused pair of options; the separate ``signoff run --release`` on the
  same build stands for it. ``make signoff`` without ``SIGNOFF_ARGS``, or
  with ``--release`` alone, runs it inside.
- clk_core's skew misses the plan's 65 ps (listed), and the detection runs
  with the peak off the symbol end miss as listed.
- The first ECO pass still inserts 774 buffers, and its router still stops
  five times on scan pins whose neighbours' nets are routed again
  (README, Known weaknesses).
