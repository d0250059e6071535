# Damodar-IQA

Damodar-IQA is a two-stream time-domain fronthaul IQ analyzer. It takes two
100 MHz NR antenna-carriers (122.88 Msps, 16-bit I/Q, interleaved on a
32-bit AXI4-Stream), finds each stream's prefix plateau, prefix length and
symbol timing with a division-free normalized correlation, derotates every
symbol by its own frequency estimate, transforms it with a 4,096-point
radix-4 engine, and accumulates power and occupancy for 273 resource blocks.
Every symbol gives a two-beat record on a 64-bit AXI4-Stream, and an
AHB-Lite port sets the configuration and reads the accumulators. The block
is implemented flat on ASAP7 at 1.06 GHz with the metal stack cut to M7,
with 15 SRAM macros (NUM_CMUL = 2) on an L-shaped outline.

![routed layout, run 08](runs/img/routed_r08_small.png)

The first picture shows run 08 after detailed routing: the six delay-line SRAMs
along the north-west, the working memory's four banks under the notch
(top right, empty), the accumulators and one twiddle table on the south
edge, and the wiring between them.

## Status

The design is **not signed off**. The RTL is **frozen** at commit 5526968
(`doc/plan.rst`, Floorplan, derives the outline from it). Run 08 took that
netlist through clock trees, routing, fill and GDS. Run 10 put run 08's
routed database through the ECO stage of commit 5bc7cf2 (`make eco`: a
clock buffer for each SRAM with extra hold margin at its pin, one clock
leaf split for slew, buffers cloned for slew, hold repair, and routing with
no marker) and judged it with one full
`signoff run signoff/iqa.toml --record`. Its verdict was SIGNOFF FAIL,
with 25 checks passing (every group but the three below). Clocks failed only on its own pending row, which nothing
failed under any more: splitting the one slow leaf took run 09's two clock
pins under the slew limit, and the row is removed. Open, and listed in
`signoff/pending`:

- slack: setup passes in both modes at every corner (+9.5 ps at SS). Hold
  passes at SS and TT in func mode and at the SRAM inputs that missed in
  run 09, but misses at FF by 3.8 ps on 4 scan hops in func mode, and in
  shift mode by up to 24.4 ps from `scan_in[17]` to its chain's first
  flop, a register that the ECO moved to a copy of its leaf clock buffer.
  Both most likely come from clock changes that the ECO timed without wire
  parasitics. Until commit 7b87bde only the ECO timed hold at the scan
  ports.
- rtl: 2,346 registers differ from the RTL on this netlist, whose
  synthesis predates the fix below.

Synthesis changed after run 10 (commit 6c78e26, run 11): small arrays are
mapped to flops word by word and state encodings are kept, so every
register keeps its RTL name. Sign-off's RTL comparison then passes on the
synthesized netlist, where it failed 2,346 registers. No routed database of
that netlist has been judged yet. The ECO stage of commit cd08567 also adds
hold margin at the registers whose clocks run 10's ECO moved or loaded,
which caused its hold misses; it has been run through its repair step only.

`runs/signoff.csv` holds run 10's figures. `make signoff` has not yet run to
the end from a clean checkout: run 10's sign-off run, views and own checks
(all passing) ran on the built database, and a clean build of commit
6c78e26 had reached detailed routing (global routing without overflow,
setup -0.14 ps with its parasitics) when this record was written. Figures that rest on
the SRAMs' typical-only timing views are estimates.

![ECO cells, run 10](runs/img/r10_eco_cells.png)

The second picture marks in red the 705 cells that run 10's ECO added or
resized, most of them hold buffers at the SRAMs' inputs and at the ports.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.06 GHz (0.9434 ns) at SS, 0.63 V, 100 C, 5% OCV | routed, sign-off setup slack +9.5 ps at SS, +201.3 ps at TT, +268.7 ps at FF | 10 |
| Sample and fabric clocks | 245.76 MHz and 250 MHz, asynchronous | met at every corner; crossings check passes with every crossing listed | 10 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in the SDC of both modes; hold +6.0 ps at SS and +4.8 ps at TT in func mode, -3.8 ps at FF on 4 scan hops, -24.4 ps in shift mode from `scan_in[17]` (-12.9 ps on 48 SRAM inputs in run 09) | 10 |
| Port budgets | 1.42 ns samples, 0.425 ns records, 2.2 ns AHB-Lite and irq | in the SDC from the mean clock arrival; port registers of clk_core within 9.6 ps of each other | 07, 08 |
| Modes | func and 100 MHz shift | both SDC files | 05 |
| Full scan | every functional flop in a chain of at most 800, one domain a chain | 20 chains, longest 753, none unchained; shift simulation through every chain passes | 10 |
| Clock gating | idle units gated | 10 ICG cells behind `iqa_clock_gate` | 05 |
| SLVT share | at most 32% of cells | 9.4% of 138,142 cells (fill and taps aside) | 10 |
| Outline | 1.4:1 box, NE notch of 40% x 45%, 52% starting utilization | 391.6 x 279.7 um, 52.00% over the L, 54.95% after routing without fill | 08 |
| Pin sides | samples on the notch, records south, AHB-Lite west | all pins on their sides (floorplan check on the final database) | 10 |
| Geometry | nothing above M7 | no shape above M7 in GDS, DEF or abstract (`make check-layers`) | 10 |
| Static IR drop | within 3% per rail | 1.86% on VDD, 2.34% on VSS at the workload's 134.9 mW (`signoff` ir) | 10 |
| Transform time | both streams' symbols in 37,800 cycles | 21,697 cycles (`FIGURE transform_cycles`) | bench, 5526968 |
| Stages alone | about 12,300 cycles at NUM_CMUL = 3 | 17,534 at NUM_CMUL = 2 | bench, 5526968 |
| Loop latency | frequency word within 18 core cycles, both streams | 17 and 18 cycles, both last samples popped in the same cycle (`make check-loop-latency`) | 5526968 |
| SRAM area | at least 29,450 um2 | 29,451 um2 | 05 |
| Size | about 50,000 cells, at most 150,000 synthesized | 127,841 cells synthesized, 138,142 after the ECO (126,970 synthesized since commit 6c78e26, run 11) | 10 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make stack` | derives the M7 platform from the installed ASAP7 into `build/platform/asap7_m7` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow, stage by stage, into `build/iqa` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views` | clock trees, routing, fill, GDS and the hand-off views |
| `make eco` | the ECO stage on the routed database: a clock buffer for each SRAM, slew and hold repair with its extracted parasitics, routing of what changed, a new final report and GDS in the flow variant `eco`, which sign-off reads (`flow/eco.tcl`, `flow/eco_route.tcl`) |
| `make cts-probe` | clock trees alone on the placed database, with insertion by branch and slack before repair |
| `make signoff` | every `signoff` group in both modes and all corners, then the project's own checks (`flow/signoff.sh`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `bash flow/resume.sh` | in a new checkout of the commit that a surviving `build/` was made from, dates its results after the checkout so that `make` goes on from the first missing stage; it stops on any difference from `build/source.manifest` |
| `make checks` | loop latency and four-state reset simulation, each with a negative run that must fail |
| `make check-scan`, `make check-layers`, `make check-clocks` | scan shift through every chain, nothing above M7, clock insertion and port-register spread |
| `make timing-report DB=3_5_place_dp.odb` | setup and hold summary, failing endpoints by unit, SLVT share |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` |

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout's Python module, and Python 3 with NumPy. `build/` is where every result goes; `make`
rebuilds it from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with formats, the slot
  schedule, the loop budget, resets, modes and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, records and the
  outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  the tests and runs that cover them.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each
  run that decided something.
- [flow/README.md](flow/README.md): the flow, the stack script, the
  floorplan and the grid.

## Known weaknesses

- The clock gates' enables include the core reset, whose net reaches
  every flop, while a gate's clock pin sits about 350 ps ahead of its
  flops. Before repair these paths missed by up to 235 ps; they meet only
  through the resizer's buffering of the reset net (run 07). A copy of
  the reset registered beside each gate removed the misses but was not
  kept, to leave the frozen RTL as it was.
- Setup at SS has 9.5 ps to spare after the ECO (run 10).
- The ECO stage times the clock wires it adds without parasitics and
  stands in for them with hold uncertainty at the registers concerned. The
  margins come from runs 09 and 10; how well the ones of commit cd08567
  serve after routing was not seen.
- The ECO's router can stop on a pin that has lost its access point
  (DRT-1231); `make eco` then lists the cell and routes again from the
  unrouted database, a routing run each time. From an empty list, run 10
  met two such cells and routed three times (19, 56 and 72 minutes on 8
  threads beside another flow). The router's pin access step alone
  (`pin_access`, 48 minutes on 2 threads) on run 10's unrouted ECO
  database left no pin without an access point, those two cells' included,
  so it cannot name such cells ahead of routing. In run 12 the stopping
  pin (`u_rec.g_entry[2].entry_data[34]` D) kept its wire, while the
  flop's clock and scan-enable nets had lost theirs because one of their
  many cells stood beside a changed cell. A rerouted net thus reaches cells
  far from any change, and a kept net on such a cell can lose its access
  point.
- The synthesis of commit 6c78e26 keeps the RTL's state encodings, where
  Yosys had recoded them. At global routing its setup read -0.14 ps
  (-12.2 ps for run 08's netlist), but no routed database of it has been
  judged.
- The main bench alone catches 26 of the 30 drawn mutants and 15 of 20
  control mutants, on the bar for the first. Survivor 20 (a sine
  saturation that no twiddle value reaches) and 15 (an RB power above
  2^34) need inputs that no short run gives; 90 is equivalent to
  `s_smp_tready`; 6, 28, 96, 100, 101 and 104 are those of run 02.
- M7 carries almost no signal wire (0.2% of 736 mm in run 08).
- The core domain has 12,798 flops for 17 chains of 800 (13,600), so about
  800 more core flops would need a twenty-first chain, and NUM_CHAINS is
  fixed.
- The bench's twelve runs take 43 to 51 s depending on the machine's load,
  against the 40 s aimed at.
- The static drop passes with 0.66 points to spare on VSS, and
  `flow/ir_estimate.tcl` reads far more than sign-off does, so it is no
  guide to a change of the grid.
- The KLayout DRC deck still names the removed layers.
- Long-prefix detection by run length is fragile at 30 dB SNR; the test
  symbols were drawn so that the correlation peak falls on the symbol's end.
- On a single-slave bus, where `ahb_hready` is `ahb_hreadyout`, every fabric
  reset ends with one ERROR response; event toggles that a reset returns to
  0 can set a false IRQ_STATUS bit.
- The correlator, CORDIC and delay line rely on samples arriving at least
  four cycles apart and on producers holding their values until the next
  sample; no assertion checks this.
- The scan shift check simulates only the cells on the chains (about a
  tenth of the netlist), with cell models generated from Liberty.
- The placement repair uses only threshold-voltage swaps and upsizing; the
  stock repair with every move type does not finish a pass at this size.
- The carry-save rows and prefix adders are written out again in the
  multipliers, the squarers, the accumulators and the twiddle init; only the
  correlator's trees are a shared module (`iqa_corr_tree`).
