Run 17: a second ECO pass on extracted timing
=============================================

Run 16 missed hold at FF by 1.7 ps on one SRAM input, which its ECO had
left at +19.2 ps, because the ECO times a split net with the net's whole
extracted wire (``runs/r16_clean_build.rst``). Commit dd834a2 therefore
runs the ECO in two passes. The first pass is run 16's ECO and writes the
flow variant ``eco1``. The second pass repairs on ``eco1``'s extracted
database with the clocks' own 8 ps of hold uncertainty and writes ``eco``,
which sign-off reads. The same commit orders each pin's timing groups in
the Liberty views, which run 16's sign-off had compared out of order.

The build is not one clean ``make signoff``. A fresh clone of commit dd834a2
got a copy of run 16's build: its base flow as it was, and its ECO
variant as ``eco1``. The clone's files were dated before the copied
results, so that ``make`` kept them. Commit dd834a2 changes no input of
synthesis, placement, the base flow or the first pass: ``flow/eco.tcl``,
``flow/eco_route.tcl`` and ``flow/config.mk`` are as run 16 read them. The
Makefile's pass-1 rules run the same scripts with the same variables, and
only their variant's name is new. ``make eco NUM_CORES=12`` ran the second
pass from 05:52, and ``make -j 3 views`` built the views, which were
committed (2c5541b). ``flow/signoff.sh`` then ran at 12 checks at a time
with ``--record``, beside run 16's own checks for the first 20 minutes.

The second pass
---------------

::

   eco: before the ECO
   worst slack max 26.5
   worst slack min -1.7
   eco: 1 nets drive pins over the slew limit
   eco: _003937_: u_fifo_0.memory\[2\]\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   eco: after repair
   worst slack max 26.5
   worst slack min 4.3
   eco: 5 new or resized cells, 131787 cells held in place
   eco: 5 changed cells, 131 cells beside them, 153 nets to route again (140 had wires)

The pass inserted four hold buffers and upsized the flop whose net drives
``u_fifo_1.memory[5][0]`` SI, the pin over the slew limit in run 16. The
router stopped once on ``u_fft.g_cmul[1].u_cmul.operand_re[12]`` SE
(DRT-1231), the pin that also stopped runs 15 and 16, and routed with no
violation on the second try. The flow's extraction of the result reads
setup +26.2 ps at SS and hold +3.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - second pass, ECO
     - 3
   * - second pass, routing in two tries
     - 25
   * - second pass, final report and GDS
     - 7
   * - views, three at a time
     - 3
   * - sign-off (``signoff run``, 12 checks at a time)
     - 35
   * - own checks
     - 18

.. image:: img/r17_routing.png
   :width: 700

Sign-off
--------

``flow/signoff.sh`` with ``--record`` at commit 2c5541b, 53 minutes in
all:

::

   SIGNOFF PASS iqa: 29 passed; not applicable: frozen, antenna, levels,
   faults, record
   signoff.sh: every own check passed or is listed

.. list-table:: Worst slack in sign-off, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +26.2
     - +196.3
     - +264.0
     - +9.7
     - +7.1
     - +3.7
   * - shift
     - +4,936.2
     - +5,165.8
     - +5,269.0
     - +9.7
     - +7.1
     - +3.7

The worst setup path at SS runs from ``u_dline_0.u_bank_0/rdata[2]`` to
``u_dline_0.ld_data[42]`` (the flow's extraction of the same database,
which reads it at +26.16 ps). The worst hold path at FF runs from
``u_dline_1.tag_load[7]`` to ``tag_load[8]``, at SS from
``u_fft.u_power.next_index[18]`` to ``head_carry[68]`` and at TT from
``u_acc.u_bank_2/rdata[33]`` to ``u_fft.u_power.partial[1][27]``. The SRAM
input that run 16 missed now reads above +3.7 ps.

- rtl passes (1,457 s into the run), as in run 16. 6 of 45,651 compare
  points rest on 20,000 random cycles, as before.
- electrical passes: the upsized flop took the slew at
  ``u_fifo_1.memory[5][0]`` SI from 322.8 ps to 184.5 ps at SS (flow's
  extraction).
- rebuilt passes on the views committed from this build.
- DRC ran on 224 of 1,120 windows with no violation (73,922 markers in the
  17 rules that stock blocks break too). Mutants: 86.7% and 75.0% by the
  main bench alone. Coverage: lines 98.6%, branches 96.6%.
- Figures (``runs/signoff.csv``): 677,458 um of wire, 1,228,579 vias,
  17,929 um2 of cells, 131,792 placed cells, 134.2 mW, static drop 1.86%
  on VDD and 2.34% on VSS.

Own checks: check-rtl-equiv (16,316 compare points in 271 s) and its
negative, check-scan (20 chains), check-layers, check-clocks-negative,
check-floorplan-final, the loop latency and four-state reset checks with
their negatives, check-detection (four listed misses) and its negative,
and the views' checks with their negatives pass. check-views-timing
compared 658 arcs at each corner, the largest difference under 0.01 ps,
and the wrapper met the budgets with at least 26.8 ps of hold slack.
check-clocks fails, listed in ``tb/pending``:

::

   clocks: slow clk_core   period 943.4 ps, 13021 sinks, late insertion 340.2 to 408.0 ps (median 369.8), early 290.2 to 355.6 ps
   clocks: slow clk_core   skew 102.1 ps on 1934 setup paths (median 25.3, worst at u_fft.x_re[16]$_DFF_P_/D)
   clocks: slow clk_core   72 port registers, late insertion 375.2 to 379.1 ps, mean 377.6, furthest 2.4 from the mean
   clocks: fast clk_core   skew 81.3 ps on 1934 setup paths (median 22.2, worst at u_fft.x_re[16]$_DFF_P_/D)

What this run does not show
---------------------------

Run 17 is not a clean ``make signoff``. Its base flow and first ECO pass
were built at commits c414c0f and 0fcdfbd, and its second pass at dd834a2,
in a checkout whose files were dated back. The flow is deterministic at a
fixed thread count (run 16's base flow repeated run 15's, 6,933 hold buffers and the same
extracted slacks to 0.1 ps),
so a clean build of a commit with both passes should repeat this run, but
none has run yet. Such a build, started at commit 88a05ec during this
run's own checks, had not finished when this record was written.

The first pass's 20 ps at the SRAM clock pins was set before the cause of
the gap was known. It cost 774 buffers and 65 minutes of routing in run 16,
and the second pass now covers what it was meant to cover. Taking it out
changes the first pass, so it stays until a clean build can judge the
change. The ECO's router stops on the same scan pins in every run
(DRT-1231), because a neighbour's scan-enable or chain net is routed again
with its surroundings kept.
