Run 08: first full pass to GDS and sign-off
===========================================

Run 07's tree stage (``4_cts.odb``, RTL of commit 5526968, flow of commit
92eae2e) was taken through global routing with incremental repair,
detailed routing, fill, the final report and GDS, then judged by
``signoff run signoff/iqa.toml`` in four parallel parts (``--only timing``,
``--only placement,routing,grid,antenna,macros,power,ir``, ``--only decks``
and ``--only function,logic,project``) and by the project's own checks.
A hold and slew ECO on the routed database followed.

.. image:: img/r08_routing.png
   :width: 600

Routing
-------

Global routing had no overflow, with M2 and M3 at about 31% and more wire
on M4 to M6 than in run 06 (layer adjustments 0.55, 0.45, 0.2 and 0.1)::

   M2              886442        284962           32.15%             0 /  0 /  0
   M3             1418076        428883           30.24%             0 /  0 /  0
   M4             1616946        241449           14.93%             0 /  0 /  0
   M5             2032167        156014            7.68%             0 /  0 /  0
   M6             1916671        150851            7.87%             0 /  0 /  0
   M7             1917725          2767            0.14%             0 /  0 /  0
   Total          9788027       1264926           12.92%             0 /  0 /  0

Its repair left setup at -12.2 ps on two endpoints and added 586 hold
buffers. The detailed router ended clean after eight passes, in 64 minutes
on 11 threads with 16.5 GB at its peak (run 04 took 128 minutes on 6)::

   [INFO DRT-0199]   Number of violations = 32689.
   [INFO DRT-0199]   Number of violations = 4131.
   [INFO DRT-0199]   Number of violations = 2866.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Of 735.7 mm of wire, M2 holds 21%, M3 35%, M4 20%, M5 and M6 12% each and
M7 0.2%. ``flow/wire_density.py`` on the final DEF gives the routed share
of each layer's tracks in 5 um tiles (median and worst tile): M2 13% and
25%, M3 18% and 46%, M4 9% and 59%, M5 4% and 64%, M6 8% and 46%. The
picture shows the worst layer of each tile, red at 60%.

.. image:: img/r08_wire_density.png

The flow's own congestion picture of the final database:

.. image:: img/r08_congestion.png
   :width: 600

The final database holds 137,437 standard cells (fill and taps aside),
9.5% of them SLVT, with 18,289 um2 of cell area.

Sign-off before the ECO
-----------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, size, bench, coverage, equiv
     - pass (bench 17 of 17; 98.5% of lines and 96.4% of branches by the
       main bench alone)
   * - structure, crossings
     - failed first (three unread inputs, 1,438 crossings without an
       entry), pass after the entries in ``signoff/iqa.toml`` were written
   * - placement, grid, macros, routing, power, ir, lvs, corners,
       parasitics, constrained, exceptions, sdc
     - pass; the workload draws 134.78 mW at TT, and the static drop is
       1.86% on VDD and 2.34% on VSS, fed over the 36 M7 pin shapes of each
   * - slack
     - 30 of 36: setup passes everywhere, hold misses by up to 11.3 ps in
       func and 27.1 ps in shift
   * - electrical
     - 7 of 13: 31 to 61 pins over the 0.32 ns slew limit, the worst at
       0.35 ns
   * - clocks
     - 20 of 22: 11 of 14,306 clock pins over the 60 ps clock slew limit at
       TT (81.0 ps at ``u_fft.g_cmul[0].u_cmul.u_table/addr_q[7]``), on
       leaf nets that also clock an SRAM
   * - drc
     - pass, 3 of 3, in 89 minutes: the deck ran on 224 of the die's 1,120
       windows (sign-off draws them), and 73,441 markers lie in 17 rules
       that stock blocks break too, which are not judged. The most
       frequent are V4.M5.AUX.2, V2.M3.AUX.2, LIG.S.4-5, V5.M6.AUX.2 and
       V6.M7.AUX.2
   * - gatesim
     - pass: all 12 runs from three random starts and from all ones, on
       the synthesized and on the final netlist (96 runs)
   * - mutants
     - pass: 26 of 30 and 15 of 20 by the main bench alone (86.7% and 75%)
   * - rtl
     - 5 of 6: 2,346 of 14,233 registers' next states differ or stay
       undecided against the RTL. 647 RTL registers and 288 netlist
       registers found no partner (``u_cordic.out_freq`` among them), which
       leaves the cones they feed free. Equivalence with the synthesized
       netlist passes and so does gate-level simulation, so the cause is
       taken to be the register names that synthesis loses; it is not
       proved
   * - goals, record
     - goals could not measure ``macro_area_um2`` in a run without the
       layout group; record wants a full run with ``--record``
   * - antenna
     - not applicable, the kit has no antenna rules

The project's own checks on the final database all pass:
``check-floorplan-final`` (14 of 14, after the check learned to leave fill
out and to follow the longer buffer runs that hold repair puts on scan
hops), ``check-layers``, ``check-scan``, ``check-clocks`` and its negative
run, and ``check-loop-latency`` and ``check-reset-x`` with their negative
runs.

Worst path by mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the sign-off run)::

   func  SS setup      2.3 ps  u_fft.u_wmem.u_bank_0/rvalid -> u_fft.x_im[35]
   func  SS hold      -2.1 ps  u_fft.u_wmem.u_bank_1/rdata[64] -> u_fft.u_twiddle_init.even_entry[12] (SI)
   func  TT setup    200.6 ps  m_rec_tready -> u_rec.count[2]
   func  TT hold      -1.7 ps  u_fft.u_nco_0.high_carry[0][22] -> u_fft.y[39] (SI)
   func  FF setup    269.2 ps  m_rec_tready -> u_rec.m_rec_tdata[34]
   func  FF hold     -11.3 ps  u_dline_1.u_bank_0/wdata_q[3] -> u_dline_1.u_bank_0/u_mem (wd_in[3])
   shift SS setup   4898.8 ps  s_smp_tvalid -> u_fifo_1.memory[14][27]
   shift SS hold     -25.6 ps  scan_in[17] -> u_host.u_ahb.ahb_hreadyout (SI)
   shift TT setup   5125.7 ps  s_smp_tvalid -> u_fifo_1.memory[14][27]
   shift TT hold     -27.1 ps  scan_in[17] -> u_host.u_ahb.ahb_hreadyout (SI)
   shift FF setup   5251.3 ps  s_smp_tvalid -> u_fifo_1.memory[14][27]
   shift FF hold     -27.1 ps  scan_in[17] -> u_host.u_ahb.ahb_hreadyout (SI)

The worst setup path runs from the working-memory wrapper's ``rvalid``
through the read-data select to the butterfly's ``x_im`` behind the
transform's clock gate, with 2.3 ps to spare at SS. The func hold misses
are SRAM data inputs (``wd_in``) at FF, and the shift misses are scan
inputs reaching the first flop of a chain and a few scan hops in the
fabric domain, which the flow's SDC does not time for hold.

The flow's own drop analysis in its final report reads 25.5% worst on VDD
at its default activity, 131 mV peak in the delay-line channels:

.. image:: img/r08_ir_drop.png
   :width: 600

The ECO
-------

``flow/eco.tcl`` reads the filled database with the final report's
extracted parasitics, removes the fill, repairs slew and then hold with a
10 ps margin, puts four buffers on each scan input (the flow's SDC gives
those ports no hold check), legalizes, takes the wires off every net of a
new, moved or resized cell, and routes incrementally. Its first run
crashed in ``insert_buffer`` (segmentation fault in
``dbBlock::makeNewInstName``), so the scan-input buffers are now made with
odb. The second run found 2,051 hold endpoints within the margin::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO RSZ-0046] Found 2051 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2163 hold buffers.
   eco: 80 buffers on the scan inputs
   eco: 8998 nets to route again

The slew repair estimates wires without parasitics (EST-0027) and saw only
2 of the 31 to 61 pins that sign-off reports. The detailed router then
reported pins of the scan enable net without an access point on cells that
the ECO had not touched::

   [ERROR DRT-1231] Pin u_host.u_ahb.event_last\[9\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_fft.u_power.rb_carry\[102\]$_DFFE_PP_/SE does not have access point

The router went on through its first pass and then stopped on them::

   Error: eco.tcl, 93 DRT-1231

so the ECO wrote nothing, and the figures above stand for the routed
database. The pins belong to the scan enable net, whose wires the ECO left
in place because none of its cells moved; legalization put new buffers
beside those flops and covered their pins' access. The next run has to
take the wires off the nets of every cell next to a moved or new one, or
off every signal net while keeping the guides, before the router starts.

The CORDIC path
---------------

``report_checks`` on the final database with the final report's
parasitics (flow SDC, slow corner) gives the CORDIC's worst endpoint
30.5 ps of slack, from one dual-outcome stage to the next::

   Startpoint: u_cordic.rotate_y[3][17]$_DFF_P_
   Endpoint: u_cordic.rotate_x[4][17]$_DFF_P_
   u_cordic.rotate_x[4][17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1250.0 1219.5   30.5 (MET)

Not done
--------

* ``make signoff`` as one command, and a rebuild from a clean checkout.
* DRC on the other 896 windows (``--seed`` draws others).
* Register names kept through synthesis, so that the RTL comparison can
  match them.
* A working ECO, so hold, slew and clock slew misses remain.
