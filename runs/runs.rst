Runs
====

One line per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the flow's SDC: 5% derate (10% on the SRAMs),
3% setup uncertainty and placement parasitics; hold at the fast corner.
Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 34d3402
     - synthesis, NUM_CMUL 3 and 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,070 / 16,810
     - r01_first_synthesis.rst
   * - 02
     - e96a70d
     - function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_function_signoff.rst
   * - 03
     - fd501f3
     - detailed placement (repair did not finish)
     - -213.4
     - -72.6
     - -14.7
     - not run
     - not run
     - 17,938
     - r03_placement.rst
   * - 04
     - fd501f3, b5a4222
     - run 03 routed (0 markers, no fill or GDS); pipelined netlist placed
     - -201.7
     - -40.0
     - -12.3
     - 0 (run 03's netlist)
     - 0 after 8 passes
     - n/a
     - r04_backend_rehearsal.rst
   * - 05
     - 5526968
     - detailed placement with repair
     - -1.1
     - -0.002
     - -12.2
     - not run
     - not run
     - 16,038 synthesized
     - r05_placement.rst
   * - 06
     - 5526968
     - clock tree with repair, global routing
     - -123.4
     - -22.0
     - -178.8
     - 0
     - not run
     - 138,934 cells
     - r06_clock_tree.rst
   * - 07
     - 92eae2e
     - clock tree probes; tree with SRAMs on the register tree and repair
     - +9.0
     - 0.0
     - -3.2
     - not run
     - not run
     - 136,671 cells
     - r07_clock_tree_probes.rst
   * - 08
     - 92eae2e
     - global and detailed routing, GDS, sign-off; hold and slew ECO
     - +2.3 (sign-off, SS)
     - 0.0
     - -27.1 (sign-off, shift)
     - 0
     - 0 router markers; deck passes on 224 of 1,120 windows
     - 18,289 (137,437 cells)
     - r08_full_pass.rst
   * - 09
     - 92eae2e, b347e76
     - ECO stage on run 08's database (SRAM clock buffers, slew clones, hold), routing, GDS, one full sign-off run
     - +8.6 (sign-off, SS)
     - 0.0
     - -12.9 (sign-off, FF, SRAM inputs)
     - 0 (incremental)
     - 0 router markers; deck passes on 224 of 1,120 windows
     - 18,317 (137,781 cells)
     - r09_eco.rst
   * - 10
     - 92eae2e, 5bc7cf2
     - ECO stage again on run 08's database (hold margin at the SRAMs, one clock leaf split), routing, GDS, one full sign-off run
     - +9.5 (sign-off, SS)
     - 0.0
     - -24.4 (sign-off, shift, FF)
     - 0 (incremental)
     - 0 router markers; deck passes on 224 of 1,120 windows
     - 18,344 (138,142 cells)
     - r10_eco.rst
   * - 11
     - 6c78e26
     - synthesis trials for the RTL comparison; a clean-checkout build started
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 15,946.9 synthesized (126,970 cells)
     - r11_synthesis_names.rst
   * - 12
     - 7b87bde
     - clean checkout through one ``make signoff``: every stage, ECO, GDS, views, sign-off run and own checks
     - -9.4 (sign-off, SS)
     - -0.016
     - -9.9 (sign-off, FF, SRAM inputs)
     - 0
     - 0 router markers; deck passes on 224 of 1,120 windows
     - 18,246 (137,260 cells)
     - r12_clean_build.rst
   * - 13
     - 2e8a055
     - run 12's databases timed again in the flow's view and set beside sign-off's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r13_correlation.rst
   * - 14
     - d4edb67
     - clean checkout through one ``make signoff``: every stage, ECO, GDS, views and sign-off run
     - +25.1 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0
     - 0 router markers
     - n/a (125,676 cells synthesized)
     - r14_clean_build.rst
   * - 15
     - f836314, 6991984
     - probes of run 14's databases (the RTL comparison stage by stage, clock tree builds), then run 14's placement through the tree built without obstruction awareness, ECO, views and sign-off with ``--record`` at b096fe6
     - +26.3 (sign-off, SS)
     - 0
     - -7.2 (sign-off, FF)
     - 0
     - 0 router markers
     - 17,879
     - r15_clean_build.rst
   * - 16
     - c414c0f, 0fcdfbd
     - clean checkout through one ``make signoff`` with ``--record``, the ECO's neighbours keeping their clock nets and 20 ps of hold uncertainty at the SRAM clock pins
     - +26.5 (sign-off, SS)
     - 0
     - -1.7 (sign-off, FF)
     - 0
     - 0 router markers
     - 17,929
     - r16_clean_build.rst
   * - 17
     - dd834a2, 2c5541b
     - the ECO's second pass on a copy of run 16's build, views and sign-off with ``--record``: SIGNOFF PASS
     - +26.2 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router markers
     - 17,929
     - r17_eco_second_pass.rst
   * - 18
     - 2d54391
     - release 1.0: clean checkout through one ``make signoff``, then ``signoff run --release`` on its build: SIGNOFF PASS
     - +26.2 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router markers
     - 17,929
     - r18_release.rst
   * - 19
     - 99067b2
     - release 1.0's database rebuilt, the RTL comparison timed alone and in three whole sign-off runs: two pass (SIGNOFF PASS), and the one at half speed leaves the written reading after 44.6 minutes, as the failing clean run did
     - +26.2 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router markers
     - 17,929
     - r19_rtl_timing.rst
   * - 20
     - 7ceef4f
     - release 1.0's database of run 19 judged with the row ``iqa:rtl:registers`` (tool) in place: the comparison's search ends after 30 minutes of wall time whatever the patience; at full speed with the own checks beside it SIGNOFF PASS, at half speed SIGNOFF OPEN with ``rtl`` open on 564 registers
     - +26.2 (sign-off, SS)
     - 0
     - +3.7 (sign-off, FF)
     - 0
     - 0 router markers
     - 17,929
     - r20_rtl_search_limit.rst
   * - 21
     - 1833c90
     - prefix-decision ECO on release 1.0's database: 478 changed and 204 new registers proved apart, 6,398 cells added and 2,220 removed, new cones repaired on placement estimates; detailed routing unfinished (1,651 violations after 13 passes)
     - +10.0 (placement estimate, new cones)
     - 0
     - not measured
     - 0 at global route
     - 1,651 (unfinished)
     - not measured
     - r21_prefix_eco.rst
   * - 22
     - 98d8024
     - the ECO with the mends of F1 to F3: 797 changed and 240 new registers, 10,180 cells added and 5,183 removed; edit tried on release 1.0's base-variant database: the SDC read again for the new synchronizers, repair to +10 ps, global routing with the kept wires detached (15.3% usage, no overflow); detailed routing of the trial unfinished
     - +10.0 (placement estimate, new cones)
     - 0
     - not measured
     - 0 at global route
     - 38,602 after the first pass of the trial (unfinished)
     - not measured
     - r22_prefix_eco.rst
   * - 23
     - 49bcd3e
     - the ECO with the mends on release 1.0's rebuilt database: new cells spread by the global placer before legalizing, detailed routing of the edit in two tries (21,919, 2,009, 1,260, 47, 0 in the second), release 1.0's timing ECO on it, GDS, views and a sign-off run without --record; sign-off fails on clock slew at TT and on 8 unbuffered ports; the edit is changed against both after the run, not yet built
     - +13.7 (sign-off, SS)
     - 0
     - +2.4 (sign-off, FF)
     - 0 at global route
     - 0 after routing; sign-off drc passes
     - 18,494 (sign-off's cell area)
     - r23_prefix_eco.rst
   * - 24
     - d0a49c1
     - the ECO built again with every mend and the sample FIFO's wait for all three resets: the edit routed in one try with no stop (24,837, 2,271, 1,420, 81, 7, 1, 0), one clock pin over 45 ps at SS (release 1.0's), the timing ECO's routing in two tries after one stop on a pin without access point, GDS, views and frozen table; sign-off with --record fails on one hold endpoint at FF, every own check passes
     - +13.1 (sign-off, SS)
     - 0
     - -5.0 (sign-off, FF)
     - 0 at global route
     - 0 after routing; sign-off drc passes
     - 18,508 (sign-off's cell area)
     - r24_prefix_eco.rst
   * - 25
     - 9be460b
     - run 24's database with one more ECO pass on the timing ECO's routed extraction: two hold buffers, 134 nets routed again in two tries after one stop on the same pin without access point as run 24's (374, 56, 67, 4, 4, 0), GDS, views and frozen table; sign-off with --record passes (SIGNOFF PASS), every own check on the layout passes; then --release on the same build passes (SIGNOFF PASS, record within bounds)
     - +13.1 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF)
     - 0 at global route (run 24)
     - 0 after routing; sign-off drc passes
     - 18,508 (sign-off's cell area)
     - r25_prefix_eco.rst
   * - 26
     - 9eab060
     - run 24's edit and timing repair, routed again with the kept wires that stopped runs 24 and 25 taken off first (three scan-enable nets): the timing ECO in one try (3,006, 305, 168, 14, 0), the hold pass of run 25 (two hold buffers, 134 nets) in one try (263, 46, 48, 3, 3, 0), no router stop; GDS, views and frozen table; sign-off with --record passes (SIGNOFF PASS), every own check passes; then --release on the same build passes
     - +13.1 (sign-off, SS)
     - 0
     - +4.0 (sign-off, FF)
     - 0 at global route (run 24)
     - 0 after routing; sign-off drc passes
     - 18,508 (sign-off's cell area)
     - r26_prefix_eco.rst

``runs/signoff.csv`` holds the main figures of run 17's sign-off run, as
``signoff run signoff/iqa.toml --record`` wrote them (SIGNOFF PASS);
sign-off's record check holds later runs to them, and run 18's release
run passed it.
Its rows ``iqa_prefix_eco`` hold release 1.1's, as run 26's
``signoff run signoff/iqa_prefix_eco.toml --record`` wrote them (SIGNOFF
PASS).

A run of commit 11f18f5 (before the correlator's operands were registered)
was stopped after its resizer stage, where it read -305 ps; run 03 replaced
it.
