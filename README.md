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
netlist through clock trees, routing, fill and GDS; run 09 put run 08's
routed database through the ECO stage (`make eco`: a clock buffer of its
own for each SRAM, slew mended by cloning two buffers, hold repair, and
routing with no marker) and judged it with one full
`signoff run signoff/iqa.toml --record` (flow of commit b347e76). Its
verdict was SIGNOFF FAIL, with 24 checks passing: lock, design, size,
structure, crossings, equivalence, bench, coverage, mutants, gate-level
simulation, placement, macros, grid, routing, power, static drop, DRC (224
of 1,120 windows, as sign-off draws them), LVS, corners, parasitics, SDC,
constraints, exceptions and goals. Electrical and record failed only on
their own pending rows, which nothing failed under any more; the rows are
removed, and `--only electrical` then passed. Open, and listed in
`signoff/pending`:

- slack: setup passes in both modes at every corner (+8.6 ps at SS), and
  hold passes at SS and TT but misses by up to 12.9 ps at FF on 48 SRAM
  inputs. The ECO's new SRAM clock wires were timed without parasitics;
  a second hold round on the extracted ECO database is the fix, not yet run.
- clocks: 2 of 14,306 clock pins at 60.7 ps against the 60 ps clock slew
  limit at TT (11 pins at 81 ps before the ECO).
- rtl: 2,346 registers differ or stay undecided against the RTL, most on
  small arrays that synthesis maps to flops under their first word's name;
  a trial synthesis that maps them word by word cut this to 844 on the
  synthesized netlist (run 09's record). Gate-level simulation and
  equivalence with the synthesized netlist pass.

`runs/signoff.csv` holds run 09's figures. `make signoff` has not been run
from a clean checkout: run 09's sign-off run, the hand-off views and the
own checks (all passing) ran side by side on the built database. Figures
that rest on the SRAMs' typical-only timing views are estimates.

![ECO cells, run 09](runs/img/r09_eco_cells.png)

The second picture marks in red the 344 cells that the ECO added or
resized, many of them beside the SRAMs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.06 GHz (0.9434 ns) at SS, 0.63 V, 100 C, 5% OCV | routed, sign-off setup slack +8.6 ps at SS, +200.9 ps at TT, +271.1 ps at FF | 09 |
| Sample and fabric clocks | 245.76 MHz and 250 MHz, asynchronous | met at every corner; crossings check passes with every crossing listed | 09 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in the SDC of both modes; hold +5.7 ps at SS, +4.9 ps at TT, -12.9 ps at FF on 48 SRAM inputs (-11.3 and -27.1 ps before the ECO, run 08) | 09 |
| Port budgets | 1.42 ns samples, 0.425 ns records, 2.2 ns AHB-Lite and irq | in the SDC from the mean clock arrival; port registers of clk_core within 9.6 ps of each other | 07, 08 |
| Modes | func and 100 MHz shift | both SDC files | 05 |
| Full scan | every functional flop in a chain of at most 800, one domain a chain | 20 chains, longest 753, none unchained; shift simulation through every chain passes | 09 |
| Clock gating | idle units gated | 10 ICG cells behind `iqa_clock_gate` | 05 |
| SLVT share | at most 32% of cells | 9.5% of 137,781 cells (fill and taps aside) | 09 |
| Outline | 1.4:1 box, NE notch of 40% x 45%, 52% starting utilization | 391.6 x 279.7 um, 52.00% over the L, 54.95% after routing without fill | 08 |
| Pin sides | samples on the notch, records south, AHB-Lite west | all pins on their sides (floorplan check on the final database) | 09 |
| Geometry | nothing above M7 | no shape above M7 in GDS, DEF or abstract (`make check-layers`) | 09 |
| Static IR drop | within 3% per rail | 1.86% on VDD, 2.34% on VSS at the workload's 134.9 mW (`signoff` ir) | 09 |
| Transform time | both streams' symbols in 37,800 cycles | 21,697 cycles (`FIGURE transform_cycles`) | bench, 5526968 |
| Stages alone | about 12,300 cycles at NUM_CMUL = 3 | 17,534 at NUM_CMUL = 2 | bench, 5526968 |
| Loop latency | frequency word within 18 core cycles, both streams | 17 and 18 cycles, both last samples popped in the same cycle (`make check-loop-latency`) | 5526968 |
| SRAM area | at least 29,450 um2 | 29,451 um2 | 05 |
| Size | about 50,000 cells, at most 150,000 synthesized | 127,841 cells synthesized, 137,781 after the ECO | 09 |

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
- Setup at SS has 8.6 ps to spare after the ECO (run 09).
- The ECO stage times the clock wires it adds without parasitics, which
  left 48 SRAM inputs 12.9 ps short of hold at FF (run 09).
- The ECO's router can stop on a pin that has lost its access point
  (DRT-1231); `make eco` then lists the cell and routes again from the
  unrouted database, a routing run each time. In run 09 the list of two
  cells was written from the stage's earlier runs, so how many runs a clean
  build takes was not seen.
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
