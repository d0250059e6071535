# Damodar-IQA physical flow

The `iqa` block is implemented flat with OpenROAD-flow-scripts on ASAP7, with the metal stack cut to M7. The flow in this folder takes the RTL through synthesis, floorplan, scan insertion and placement. Its settings are in `config.mk`, and the top-level Makefile runs it.

## Running the flow

You run every step from the project root. Each target rebuilds only what is older than its inputs, so after a change you get a restart from the first stage that the change touches.

| Target | Builds | Restarts when these change |
|---|---|---|
| `make stack` | the M7 platform in `build/platform/asap7_m7` | `flow/stack.py` |
| `make synth` | `1_2_yosys.v`, then `1_synth.odb` | RTL, `flow/config.mk`, `flow/synth_canonicalize.tcl`, `constraints/iqa_flow.sdc`; the other SDC files redo only `1_synth` |
| `make floorplan` | outline, macros, pins, scan flops, taps and power grid (`2_floorplan.odb`) | the synthesis report, `flow/floorplan.py` and the floorplan hooks |
| `make gpl` | global placement with stitched scan chains (`3_3_place_gp.odb`), then `check-gpl` | `flow/scan_stitch.tcl` |
| `make place` | repair and detailed placement (`3_place.odb`), then `check-floorplan` | `flow/detail_place_post.tcl` |
| `make cts` | clock trees with the SRAMs on the register tree, the SDC read again, setup and hold repair at both corners (`4_cts.odb`) | `flow/pre_cts.tcl`, `flow/post_cts.tcl`, `flow/sram_clock.tcl`, the SDC files |
| `make cts-probe` | the trees alone on `3_place.odb`, insertion by branch and slack before repair (`CTS_PROBE_ARGS`, `CTS_PROBE_DETACH`) | |
| `make grt`, `make route` | global routing with incremental repair (`flow/global_route_pre.tcl` sets the layer adjustments), detailed routing and fill cells (`5_route.odb`) | |
| `make final`, `make gds` | density fill, extraction, the final netlist and DEF (`6_final.*`), the merged GDS | |
| `make eco` | the ECO on the routed database in two passes (variants `eco1` and `eco`): slew, setup and hold repair with the last extraction's parasitics, incremental routing and a new extraction, then the GDS of the flow variant `eco`, which sign-off reads | `flow/eco.tcl` |
| `make views` | `views/iqa.lef` and one Liberty file for each corner, each written in its own session | |
| `make signoff` | every `signoff` group in both modes and all corners, then the own checks below | |
| `make test-checks` | damaged copies of the results, each of which a check must reject | |
| `make clean-flow` | removes `$(WORK)` | |

The variables below can be set on the command line.

| Variable | Default | Meaning |
|---|---|---|
| `RTL` | the `files` of `design.json` (patterns expanded), else `rtl/*.v rtl/*.sv` | sources of the block, read by Yosys's slang frontend |
| `RTL_INCLUDE` | the `inc` of `design.json` | include folders |
| `WORK` | `build/iqa` | flow folder (`results/`, `logs/`, `reports/`, `floorplan/` under it) |
| `PLATFORM_OUT` | `build/platform/asap7_m7` | derived platform |
| `NUM_CORES` | 12 | threads of every OpenROAD run and of `signoff run` in `make signoff` (`SIGNOFF_CORES`), fixed so that runs repeat; 12 of the machine's 15 cores |

Results are in `$(WORK)/results/asap7/iqa/base`, logs and reports beside them.

## Metal stack

`stack.py` copies `$FLOW_HOME/platforms/asap7` and removes M8, M9, V7 and V8 with everything that names them: their LEF layers, vias and via rules, track definitions, RC settings and the KLayout layer map and connectivity. It also removes V9, the Pad layer and Pad's tracks, which would otherwise stand directly above M7 with no via into them. It prints each removal and then lists the files that still mention those layers, which are the KLayout DRC deck and the layer display colours.

## Floorplan

`floorplan.py` reads the cell area from the synthesis statistics and the macro sizes from their LEF files. It sizes a 1.4:1 box so that cells plus macros fill 52% of the L-shaped core left after the notch (40% of the width by 45% of the height, at the northeast corner). The row count is then rounded to 4 modulo 8 and the width to whole sites, which moves the utilization by well under one point. With the estimated 6,700 um2 of cells the box is about 348 x 249 um.

| Area | Contents |
|---|---|
| Notch | hard placement blockage, obstructions on M1 to M7, no rows, taps or supply shapes |
| West arm, north edge | six delay-line SRAMs upside down in three mirrored pairs, pins facing a shared channel, then a column of about 20 um for the FIFOs |
| Under the notch | the four working-memory banks in one row; bank 0 and 1 face east, bank 2 and 3 west, towards a datapath channel in the middle |
| Datapath channel | twiddle table of `g_cmul[0]` at the north end; the other tables under banks 1 and 2 with their pins turned into the channel |
| South edge | the accumulators west of the working memory, in a mirrored pair plus one |

Each SRAM is found by its master and the end of its instance path (`u_wmem.u_bank_0.u_mem` under any parent, for example), and the floorplan stops on one that it has no place for.

The two banks of each pair stand one halo (4 um) apart, so the outer bank's nets cross the inner bank on M6 and all four banks' registers sit in the channel. The tops of the banks are held 6.24 um below the notch, which leaves room above each bank for the top of its power ring.

The delay-line SRAMs are placed upside down (MX and R180): with the rows starting on the core's lower edge, no upright SRAM flush with the top edge would have its M4 pins on track. The generator keeps the row count at 4 modulo 8 for this reason.

Macros keep a 2 um halo to the rows, and every channel with rows in it is at least 18.5 um wide, which leaves 14 um of row after the halos. Rows are cut four sites short of the notch, and the row directly under the notch is dropped, so that no rail runs along the notch's edge. Tapcell drops any row piece under 14 um as a safety net.

| Side | Layer | Ports |
|---|---|---|
| West edge, below the delay lines | M4 | `scan_*`, `test_mode`, `ahb_*`, `irq`, `clk_fabric`, `rst_fabric_n` |
| South edge, west of the accumulators | M5 | `m_rec_*`, `clk_core`, `rst_core_n` |
| Notch's west edge | M4 | `s_smp_*`, `clk_sample`, `rst_sample_n` |

The generator stops when the working memory and the south tables do not fit under the notch. This happens below about 5,500 um2 of cells.

## Power grid

| Layer | Width (um) | Pitch (um) | Role |
|---|---|---|---|
| M1, M2 | 0.018 | 0.54 | rails along the rows |
| M5 | 0.12 | 5.4 | vertical straps; connect to the SRAMs' M4 supply pins |
| M5 over the working memory | 0.312 | 1.2 | dense straps ending on a ring around each bank |
| M5, M6 ring around each bank | 0.312, 0.288 | | feeds the dense straps from above and below the bank |
| M6 | 0.288 | 5.4 | horizontal straps, none over the working memory |
| M7 | 0.544 | 10.8 | vertical straps, the block's VDD and VSS pins |

M6 connects to M7 with a cut pitch of 0.34 by 0.08 um. The grid of each working-memory bank owns M5 and M6 over the bank and its halo, so no core M6 strap crosses a bank.

The sizes follow a hand estimate at 120 mW and 0.7 V (171 mA), with the layer resistances of the platform's `setRC.tcl`. A bank draws 5 mW (7 mA), which its 14 dense straps carry over 84 um from both ends, for about 9 mV. For the standard cells (about 13 uA/um2 where they are packed), the rails, the M5 and M6 straps and the via stacks add about 1 mV each. That leaves the grid inside 3% (21 mV).

`ir_estimate.tcl` checks this with OpenROAD's solver, feeding the grid along all of its M7 straps. On a placed test design with 7,000 um2 of cells it reported far more: 22 mV on average and 136 mV at worst, at row ends beside macros, with the same result whatever the macros draw. Halving the M5 pitch brought this to 13 and 94 mV, and halving the M6 pitch as well to 7 and 60 mV. On run 07's placed database at 120 mW it read 31 mV on average (4.4%) and 248 mV at worst, at the working-memory banks. The sign-off `ir` check on the routed block of run 08, at the workload's 134.8 mW, read 1.86% on VDD and 2.34% on VSS, inside the 3%, so the grid stands as it is and `ir_estimate.tcl` overstates the drop. If a later netlist fails, you halve the M5 and M6 pitches first.

## Constraints

| File | Read by | Mode |
|---|---|---|
| `constraints/iqa_func.sdc` | sign-off | mission: `scan_en` and `test_mode` held at 0 |
| `constraints/iqa_shift.sdc` | sign-off | scan shift: every clock at 10 ns, `scan_en` and `test_mode` held at 1 |
| `constraints/iqa_flow.sdc` | the flow | mission, with `scan_en` free so that shift paths get hold repair |

All three source `constraints/iqa_common.sdc`. Port budgets count from the mean clock arrival (`at_mean_arrival`). The reset ports and, in mission mode, the scan ports are bounded with `set_max_delay -ignore_clock_latency` to one period and have no hold check, because nothing times them against a clock there. The flow's file keeps the scan ports' hold check, so that repair also serves shift mode, and asks 15 ps more hold at `scan_in`. The flow loads both corners and so picks each clock's reference register at one of them; at the other it was about 10 ps off the register that sign-off picks (run 10's database, `scan_in[17]`: -14.2 ps in the flow's view, -24.4 ps in sign-off's). Before run 12 the flow's file also dropped the scan ports' hold check, so that only the ECO stage, which lifts that exception, repaired those paths (run 08 missed at `scan_in[17]` by 27.1 ps before its ECO). In shift mode the scan ports take the clock of the chain that they feed or end, found through the netlist.

The shared file finds crossings by instance name in the flat netlist, as its header lists: registers inside `u_fifo_*` and `u_bridge` at any depth, and the first stage (`sync_reg[0]`) of every synchronizer. Each crossing is bounded by the shorter of its two periods and has no hold check. An exception is only written where the netlist has such a path, and `check-gpl` fails on any path between two clocks that none of them covers. When the RTL names its registers differently, you change the patterns in the header.

## Scan

After the floorplan, `scan_swap.tcl` replaces every DFFHQN with the SDFH of the same drive and threshold voltage, keeping its name, and ties SE to `scan_en`. After global placement, `scan_stitch.tcl` groups the scan flops by clock port and edge, shares the 20 chains among the domains so that no chain exceeds 800 flops, and orders each chain in vertical slices. No chain ends on a synchronizer's first stage or on a flop that drives a port. Each chain starts and ends in a buffer at its `scan_in` and `scan_out` port.

## Checks

`check_gpl.py` reads the global-placement database with each sign-off SDC and fails on a constraint that matches nothing, an unconstrained endpoint, a crossing without a bound or with a hold check, an illegal macro, or a supply pin off its net or grid. In shift mode OpenSTA stops the clock at a clock gate whose scan enable is held at 1, so it excuses endpoints behind such gates and says how many.

In CI, `legalize_gp.tcl` first legalizes a copy of the global-placement database, because global placement may leave a cell across the notch's edge. `check_floorplan.py` holds the placed database to `floorplan.json` and `config.mk`: the utilization within one point of 52% and under 70% after placement, the notch, the halos and row widths, every macro's place, orientation and M4 pins on track, the pins' sides and layers, the scan chains, the metal layers in use and an SLVT share under 32%.

`test_checks.sh` shows each of these checks failing on a damaged copy of the results.

## Clock trees and routing

`pre_cts.tcl` sets the clock wires' resistance to M5's before the tree is built, since the platform's estimate (51 ohm/um) is about 2.7 times what the tree's layer has. It also takes the SRAMs' clock pins off the clock, because the tree builder would put them on a macro tree of their own, 40 to 80 ps ahead of the flops around them. After the tree, `post_cts.tcl` finds for each SRAM the leaf net of the nearest ungated flop of its own branch (`sram_clock.tcl`) and gives the SRAM a clock buffer of its own (`IQA_SRAM_CLOCK_BUFFER`), fed from the net above that leaf's buffer and placed beside it, so that the SRAM is clocked about when the leaf's registers are and its pin does not load a leaf net. Because this happens before repair and routing, the hold repair, the router and the extraction all see the whole tree. The script then reads the SDC again, so that the port budgets count from the built tree's mean arrival, and repairs setup and then hold at both corners. Repair works on the worst 30% of the failing endpoints (`TNS_END_PERCENT`), because a full pass over 140,000 cells did not end in 40 minutes. The hold margin is 5 ps: at 20 ps, 7,500 scan hops that already met hold took most of 11,000 hold buffers.

Global routing takes more capacity off M2 (0.55) and M3 (0.45) than the platform's flat 0.25, and less off M5 to M7 (0.1), so that more wiring climbs above the rows' pin layers. `wire_density.py` draws the routed wire per 5 um tile from the final DEF.

The reading of the SDC after the tree used to take over 17 minutes, because every scan port searched the whole tree for its clock's mean arrival. `iqa_common.sdc` now finds it once for each clock.

The stack script also removes V9 and Pad. With M8 and M9 gone they stood above M7 with no via into them, and the detailed router stopped with signal 11 in its track assignment (`FlexTAWorker::initFixedObjs`).

## Own sign-off checks

`make signoff` runs these after the `signoff` command. A failure counts unless `tb/pending`, the project's one list of open items (the `signoff` command reads it too), lists its target name.

| Target | What it holds the layout to |
|---|---|
| `check-scan` | shift through every chain on the gate netlist (`check_scan.py`, Verilator): each chain's length, polarity, clock and ends as the stitcher reported them |
| `check-layers` | no shape, via, pin or obstruction above M7 in the GDS, the DEF or the abstract (`check_layers.py`) |
| `check-clocks` | insertion delay under 75% of the period for each clock, and every port register within 5% of the period of the mean arrival (`report_clocks.tcl`) |
| `check-floorplan-final` | `check_floorplan.py` on the final database: utilization over the L, pin sides, chains, layers, SLVT share |
| `check-loop-latency`, `check-reset-x` | the loop latency for both streams and the four-state reset simulation (`tb/checks.mk`), each with a negative run that must fail |


## ECO on the routed database

The ECO runs in two passes. The first reads `base/6_1_fill.odb` with the parasitics that the first final report extracted and writes the flow variant `eco1`: `eco.tcl` writes `eco1/6_2_eco_unrouted.odb`, `eco_route.tcl` routes it into `eco1/6_1_fill.odb`, and the final report extracts it again. The second pass does the same from `eco1` into the variant `eco`, whose GDS merge follows, and `signoff/iqa.toml` judges `eco/6_final.odb` and `eco/6_final.gds`. A buffer that a pass inserts splits a net whose extracted wires the pass keeps timing whole, so the pass's hold view of the paths it mends is optimistic: in run 16 the first pass left `u_dline_1.u_bank_0` `wd_in[5]` at +19.2 ps, and extraction after routing read -1.7 ps. The second pass sees those paths extracted. Only the first raises the SRAMs' hold uncertainty (`make` passes `IQA_ECO_SRAM_HOLD_UNCERTAINTY=8`, the clocks' own, to the second). In order, each pass:

1. takes the flow SDC's hold exception off the scan inputs, so that the repair sees the shift-mode hold relation from `scan_in` (minimum input delay 0);
2. reports any register clock pin slower than `IQA_ECO_CLOCK_SLEW` at the slow corner, and changes no clock net;
3. mends each data net that drives a pin over the slew limit in the extracted timing (clock nets are left as routed): a buffer is cloned, its loads split by position so that no copy drives more than `IQA_ECO_LOADS_PER_DRIVER`, and every copy fed from the buffer's input, so no stage is added; any other driver is upsized. `repair_design` runs after, but it estimates wires here and does not see the routed slews;
4. repairs setup by threshold-voltage swaps and upsizing only, with `IQA_ECO_SETUP_MARGIN`, since a new buffer's wires would stay unextracted (added after run 12, whose routed database read -17.1 ps extracted where global routing had read -0.1 ps); then repairs hold with `IQA_ECO_HOLD_MARGIN` over the slow and fast corners, with the SRAM clock pins' hold uncertainty raised from the clocks' 8 ps to `IQA_ECO_SRAM_HOLD_UNCERTAINTY` (20 ps) during this repair only, because run 15's sign-off read the hold paths into `u_dline_1.u_bank_0` 11.2 ps worse than this stage had left them;
5. legalizes only the new and resized cells (every other cell is LOCKED around `detailed_placement`);
6. takes the wires off every net of a changed cell and off the data nets of every cell within `IQA_ECO_NEIGHBOUR_UM` of one, and routes incrementally. A neighbour's clock net keeps its wires, so that no register's clock arrival moves after the hold repair has timed it (run 15 routed the neighbours' leaf nets again). Should the router stop on a pin without access point (DRT-1231, a kept wire over a pin whose net must be routed again), the nets of every cell within `IQA_ECO_STUCK_UM` of that pin lose their wires too and the router runs again, at most `IQA_ECO_ROUTE_TRIES` times.

Routing in the same session as the changes did not serve: after DRT-1231, a second `detailed_route` call in that session stayed at 732 markers with passes that did no work (run 09). So the route is a script of its own that always starts from the pass's `6_2_eco_unrouted.odb`; on DRT-1231 it appends the cell to `6_2_eco_stuck.txt`, leaves `6_2_eco_retry` and stops, and the Makefile runs it again (`ECO_ROUTE_TRIES`, 6). Up to run 12 the stage also gave the SRAMs their clock buffers and split slow leaf nets, and timed those new clock wires without parasitics, with hold uncertainty standing for them. Run 12 still missed hold by 9.9 ps at FF on six SRAM inputs that the stage had seen at +4 ps with 25 ps of uncertainty, so the SRAM buffers moved to the clock tree stage.