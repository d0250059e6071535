Run 12: a clean checkout through make signoff
=============================================

A fresh clone of commit 7b87bde was built with one
``make signoff NUM_CORES=13 SIGNOFF_CORES=13 SIGNOFF_ARGS=--record`` into
an empty ``build/``, with nothing else on the machine's 15 cores. The
commit holds the synthesis of commit 6c78e26 (run 11), the ECO margins of
commit cd08567, and a change to the flow's SDC (below). The make started
at 05:07 and reached sign-off's verdict at about 10:43::

   SIGNOFF OPEN iqa (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both open groups fail only under their rows in ``signoff/pending``.

.. image:: img/r12_routing.png
   :width: 700

Change to the flow's SDC
------------------------

The flow's SDC had no hold check at the scan ports. In mission mode
nothing drives ``scan_in`` or samples ``scan_out``, so the sign-off SDC
rightly has none, but the flow's file shared that exception, and the flow
never repaired hold from ``scan_in`` to a chain's first flop. Run 08
missed there by 27.1 ps in shift mode before its ECO. Commit 7b87bde keeps
the check in the flow's file and asks 15 ps more at ``scan_in``, because
the flow loads both corners and picks each clock's reference register at
one of them. On run 10's database the path ``scan_in[17]`` to
``ahb_hreadyout`` read -14.2 ps in the flow's view with the new SDC,
-29.2 ps with the extra 15 ps, and -24.4 ps in sign-off's.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 11
     - 120,641 cells, 15,054.9 um2 in the synthesis report's count
   * - floorplan, placement
     - 22
     - global placement 12 minutes, detailed placement 4
   * - clock trees and repair
     - 23
     - 10,966 hold buffers (run 11: 10,948)
   * - global route and repair
     - 30
     - no overflow, 13.17% of the resources; setup -0.14 ps on one
       endpoint, 119 buffers, 456 cells resized, 437 hold buffers
   * - detailed route
     - 53
     - 0 violations after 6 passes (33,490, 4,700, 3,372, 220, 14, 0),
       747.3 mm of wire, peak 17.2 GB
   * - final report
     - 10
     - extracted setup -17.1 ps at SS, hold -11.0 ps at FF (flow's view)
   * - ECO, stage A
     - 5
     - 15 SRAM clock buffers, no leaf split, 1 driver upsized, 520 hold
       buffers, 536 changed cells, 14,563 nets to route again
   * - ECO routing
     - 107
     - three tries (32, 36 and 39 minutes); the first two stopped on
       DRT-1231, the third ended with 0 violations and 747.7 mm of wire
   * - final report, GDS
     - 12
     - extraction and the flow's report of the ECO database, GDS merge

Global routing (layer adjustments as in run 08)::

   M2              886332        286405           32.31%             0 /  0 /  0
   M3             1418076        425923           30.04%             0 /  0 /  0
   M4             1616946        243895           15.08%             0 /  0 /  0
   M5             2032167        156054            7.68%             0 /  0 /  0
   M6             1916671        168781            8.81%             0 /  0 /  0
   M7             1917725          8390            0.44%             0 /  0 /  0
   Total          9787917       1289448           13.17%             0 /  0 /  0

The flow's congestion picture and its own drop estimate of the routed
database before the ECO (default activity, 135 mV peak; sign-off's static
drop is the figure that counts, see run 10):

.. image:: img/r12_congestion.png
   :width: 600

.. image:: img/r12_ir_drop.png
   :width: 600

Setup after routing
-------------------

Global routing's repair left setup at -0.14 ps with its own parasitics;
the extracted routed database read -17.1 ps at SS on 7 endpoints (TNS
-33.3 ps). The worst path runs from ``u_fft.rotation[5][0]`` through a
select signal that placement buffered to 174 loads (a BUFx5 with 58 and a
BUFx10 with 116) into ``u_fft.collection[0][32]``::

   u_fft.collection[0][32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1182.45 1199.54  -17.09 (VIOLATED)
   u_fft.collection[2][109]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1208.11 1216.33   -8.22 (VIOLATED)
   u_corr_0.second_sum[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1226.70 1230.28   -3.58 (VIOLATED)

.. image:: img/r12_worst_path.png
   :width: 600

The ECO stage of commit 7b87bde repairs only hold, so this miss goes on
to sign-off. Commit 88bda3b adds a setup repair to the ECO stage, by
threshold-voltage swaps and upsizing only, ahead of the hold repair. Run
on a copy of this build's routed database through stage A (not routed),
it resized 5 cells and took setup from -17.1 to +5.1 ps in the flow's
extracted view, and hold repair then inserted 520 buffers as before::

   [INFO RSZ-0094] Found 11 endpoints with setup violations.
       final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    5.079 |    -3956.1 |        0.0 |      0 | u_corr_0.second_sum\[11\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT

ECO routing
-----------

The ECO's router stopped on a pin without access point in its first two
tries, each time on a cell that no change had touched::

   [ERROR DRT-1231] Pin u_rec.g_entry\[2\].entry_data\[34\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_fft.g_cmul\[1\].u_cmul.sin_one\[1\]$_DFFE_PP_/D does not have access point

The first flop stands 4.4 um from the nearest changed cell (a hold
buffer), beyond the 1 um within which stage A clears every net. Its D net
kept its wire, while its clock net (18 pins) and its scan-enable net (54
pins) had lost theirs, because one of their other cells stood beside a
change. A cleared net thus reaches cells far from any change, and a kept
net on such a cell can lose its access point. Each stop cost a routing
try of about 35 minutes on 13 threads, and the second stop came in the
router's second pass.
The router's pin access step run alone (``pin_access``, 48 minutes on 2
threads) on run 10's unrouted ECO database gave every pin an access
point, those of run 10's two stopping cells included, so it cannot name
such cells ahead of routing.

Sign-off
--------

The hand-off views were written (an abstract and one Liberty file for
each corner, each in a session of its own), and ``signoff run
signoff/iqa.toml -j 13 --record`` started at 09:46 on ``eco/6_final.odb``
and ``eco/6_final.gds`` and ended 57 minutes later. By group:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - lock, size, design, structure, bench, placement, coverage, equiv
     - pass; bench 17 of 17
   * - lvs, grid, crossings, electrical, parasitics, corners, macros,
       power, gatesim
     - pass; gatesim 24 of 24
   * - slack
     - open under its pending row, 33 of 36 items (below)
   * - exceptions, constrained, clocks, sdc, goals
     - pass; clock slew 32.6 ps at worst
   * - ir, power
     - pass: 134.5 mW on the workload at TT; static drop 1.86% on VDD and
       2.34% on VSS (16.4 mV)
   * - mutants
     - pass: 86.7% of all and 75% of control mutants, as in run 10
   * - drc, routing
     - pass: the deck on 224 of 1,120 windows in 54 minutes, 75,240
       markers in the 17 rules that stock blocks break too (not judged);
       0 router violations, 747.7 mm of wire
   * - rtl
     - open under its pending row, 5 of 6 items (below)

Worst slack per mode and corner (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt`` of the run), in ps:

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
     - -9.4
     - +178.0
     - +247.3
     - +7.5
     - +5.6
     - -9.9
   * - shift
     - +4910.5
     - +5134.7
     - +5260.8
     - +7.5
     - +5.6
     - -9.9

Setup misses at SS on four endpoints, the ones that the flow's extracted
view showed (-17.1 ps there)::

   u_fft.rotation[5][0]$_DFF_P_ -> u_fft.collection[0][32]$_DFFE_PP_ -0.0094
   u_corr_0.right[2][6]$_DFFE_PP_ -> u_corr_0.second_sum[9]$_DFF_P_ -0.0038
   u_fft.rotation[5][0]$_DFF_P_ -> u_fft.collection[2][109]$_DFFE_PP_ -0.0018
   u_corr_0.left[2][4]$_DFFE_PP_ -> u_corr_0.second_sum[12]$_DFF_P_ -0.0011

Hold misses at FF on six SRAM inputs (29.1 ps in all), the same in both
modes; the report lists five::

   u_fft.u_wmem.u_bank_0/addr_q[6]$_DFF_P_ -> u_fft.u_wmem.u_bank_0/u_mem -0.0099
   u_fft.u_wmem.u_bank_0/addr_q[4]$_DFF_P_ -> u_fft.u_wmem.u_bank_0/u_mem -0.0083
   u_acc.u_bank_1/wdata_q[60]$_DFF_P_ -> u_acc.u_bank_1/u_mem -0.0042
   u_acc.u_bank_1/wdata_q[63]$_DFF_P_ -> u_acc.u_bank_1/u_mem -0.0042
   u_acc.u_bank_1/wdata_q[61]$_DFF_P_ -> u_acc.u_bank_1/u_mem -0.0015

On the worst of them the bank's new clock buffer (``eco_sram_clkbuf_11``)
brings the SRAM's clock to 267.0 ps, 10.2 ps of it in the wire from the
buffer to the pin, against a data arrival of 287.7 ps and the SRAM's
50 ps hold time. The ECO's repair had left every hold path at +4.0 ps in
its own view, with 25 ps of uncertainty at the SRAM clock pins, so its
view of these paths was at least 39 ps better than sign-off's. The cause of
that gap was not traced in this run. The shift-mode misses at
``scan_in`` of runs 08 to 10 are gone: shift hold passes everywhere but at
these SRAM inputs.

The RTL comparison, which passed on the synthesized netlist of this
synthesis in run 11, fails on the final netlist::

   fail registers: 629 of 14562 registers' next states differ from the RTL: u_fft.u_sched.waiting, u_cordic.rotate_z[2][10], u_cordic.rotate_z[2][11], u_cordic.rotate_z[2][12], u_cordic.rotate_z[2][13] and 624 more
   note: 343 registers of the RTL have no partner: u_rec.entries[503], u_rec.entries[501], u_rec.entries[500], u_rec.entries[499], u_rec.entries[498] and 338 more
   note: 2 registers of the final netlist have no partner: u_fft.u_sched.waiting[0], u_fft.u_sched.waiting[1]

Equivalence and gate-level simulation pass on the same netlist, so the
difference most likely lies in names or in registers that the flow's
netlist writes differently, not in function; it was not traced.

The project's own checks ran on the same database beside the sign-off run
(``make check-...`` in the build's checkout) and all passed: scan shift
through 20 of 20 chains, nothing above M7, clock insertion and
port-register spread and its negative run, the floorplan (14 of 14,
51.90% starting utilization, 54.90% placed without fill, 9.4% SLVT of
137,260 cells, every pin on its side), and loop latency (17 and 18
cycles) and four-state reset, each with its negative run.

Not run or not known
--------------------

- The setup repair of commit 88bda3b ran through the ECO's stage A on a
  copy of this build's database only; it was not routed or signed off.
- Why the ECO saw the missing SRAM inputs some 39 ps better than
  sign-off did was not traced.
- Nothing was tried against the ECO router's DRT-1231 stops beyond the
  existing retry loop, which cost two routing tries (68 minutes) here.
- The make went on to the own checks after the verdict; those had already
  passed beside the sign-off run, and the session ended before the make
  did.
- The RTL comparison's failure on the final netlist was not traced.
