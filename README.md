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

![routed layout, run 18](runs/img/r18_routing_small.png)

The picture shows run 18, the release run: the six delay-line SRAMs along
the north-west, the working memory's four banks under the notch (top
right, empty), the accumulators and one twiddle table on the south edge,
and the wiring between them.

## Status

**The block is not signed off.** Release 1.0 is commit 2d54391
(`doc/release.rst`). Sign-off itself passes on its database, but two of
the project's own checks miss figures that are listed in `tb/pending`
(clk_core's skew in check-clocks, and the timing and prefix figures of
four detection runs), and a
design counts as signed off only when one run gives SIGNOFF PASS and the
project's own scripts pass. The rows that hold it are listed below.

Run 18 built release 1.0 with one `make signoff` from a clean checkout
into an empty `build/`, and `signoff run signoff/iqa.toml --release` on
that build read

```
SIGNOFF PASS iqa: 30 passed; not applicable: frozen, antenna, levels, faults
```

in both modes and at every corner, with setup +26.2 ps at SS and hold
+3.7 ps at FF (`runs/r18_release.rst`). The whole run took about 3 hours
20 minutes. Its figures equal run 17's, which `runs/signoff.csv` records.

Release 1.1, the prefix-decision ECO on release 1.0's database, reads

```
SIGNOFF PASS iqa_prefix_eco: 31 passed; not applicable: antenna, levels, faults
```

with `signoff run signoff/iqa_prefix_eco.toml --release` on run 26's
build (`runs/r26_prefix_eco.rst`), with setup +13.1 ps at SS and hold
+4.0 ps at FF. All 13 detection runs pass on its RTL (runs 24 and 26), and every own check of
the ECO passes except that clk_core's skew stays a listed miss
(`prefix-eco-clocks-clk_core-skew`, 102.9 ps at SS against the plan's
65 ps), so by the same rule release 1.1 is not signed off either.

The same `make signoff` of commit 2d54391 on another machine of this kind,
where every stage took about twice run 18's time, gave `SIGNOFF FAIL` on
`rtl` alone, with 564 registers' next states reported as differing. Runs
19 and 20 found why (`runs/r19_rtl_timing.rst`,
`runs/r20_rtl_search_limit.rst`). For the registers that it cannot pair by
name, the check searches for constant and equal registers, and signoff
1.6d ends that search after 30 minutes of wall time, a limit that
`patience` does not scale and that counts the time spent waiting for the
run's job slots. Cut short, the search drops its guesses and those
registers read as differing. At full speed the search ends by itself in
16 to 30 minutes and the check passes. With every job at half speed it is
cut at 30 minutes and the check fails.

That limit is the command's, so `tb/pending` lists `iqa:rtl:registers`
with a reason that starts with 'tool:'. What stands in for it is
`make check-rtl-equiv`, which proves the synthesized netlist equal to the
RTL, together with sign-off's `equiv`, which proves the final netlist
equal to the synthesized one. Both passed in run 20. A run whose search
ends by itself gives SIGNOFF PASS with a note that nothing fails under the
row (run 20, W4, with every own check running beside it). A run whose
search is cut gives SIGNOFF OPEN with `rtl` open (run 20, W5, at half
speed), which is not signed off, and with `--release` it fails.

Closed in runs 16 to 18:

- Hold at FF. The ECO timed each net that its buffers split with the
  net's whole extracted wire, so its hold view was optimistic where it
  had just repaired (run 16: +19.2 ps in its view, -1.7 ps extracted).
  The ECO now runs a second pass on the first pass's extraction.
- The RTL comparison passed inside every whole sign-off run on this
  machine at full speed from run 16 on, but not on the other machine
  (above). `make check-rtl-equiv` also proves the synthesized netlist equal
  to the RTL (16,316 compare points), and its negative fails on a netlist
  with one gate changed.
- The Liberty views list each pin's timing groups in a fixed order, so
  that sign-off's comparison of rebuilt views does not depend on the
  model writer's order.

Open, and listed in `tb/pending`, the one list of open items that the
`signoff` command and the own checks read. A row of an own check names one
figure and the value up to which it is waived (`tb/listed_misses.py`), so
every other figure of that check still fails it, and a row whose figure
is met fails it too:

- `clocks-clk_core-skew`: clk_core's skew on its worst setup paths, 102.1
  ps at SS and 81.3 ps at FF in run 17, against the plan's 65 ps (Known
  weaknesses). Insertion and the port registers must still meet their
  targets.
- The detection runs with the correlation peak off the symbol end:
  `CASE-timing` and `CASE-prefix` for four runs, with the worst END
  error (63 to 68 samples) and the number of records with the wrong
  prefix length (1 or 2). A miss, a lost lock or any other error of those
  runs still fails `make check-detection`.
- `iqa:rtl:registers`, a fault of the command: its RTL comparison stops
  searching after 30 minutes of wall time, so on a slow or loaded machine
  the check fails 564 registers (above). `make check-rtl-equiv` and
  sign-off's `equiv` stand in.

Coverage (lines 98.6%, branches 96.6%) and mutants (86.7% and 75.0% by the
main bench alone) pass in run 18's sign-off.

Release 1.1 is one functional ECO on release 1.0's final database. It
carries the new prefix decision and the mends of three
faults of release 1.0's RTL (design review F1 to F3: the sample port took
beats after a core reset had taken effect, every transform was wrong at
NUM_CMUL = 3, and `REC_DROP` could be lost when both streams dropped a
record a few cycles apart). Its RTL, bench, case, model and document
changes are patches in `eco/` that `make prefix-eco-src` applies in order
to a copy under `build/prefix_eco/src`, so that release 1.0's sources,
scripts and database stay as they are. The prefix patches give a flat-top
test of the correlation at 48 samples after the predicted end, against the
larger of two power sums, acquisition only from runs of 64 samples or
more, and lock only from settled short hits (`eco/plan.patch`).
`eco/prefix_study.py` measures both loops on the same symbols, and the
review is the last sections of `doc/design_review.rst`. On the copy, the
bench (the design's 12 runs and 9 more), coverage and mutants pass with
scores no lower than release 1.0's, and so do loop latency, the
four-state reset check, all 13 detection runs and the runs for the three
faults, which release 1.0's RTL fails (`make ci-prefix-eco`,
`make prefix-eco-check-*`). The physical ECO (`make prefix-eco`,
described under `eco/prefix_eco.mk`) proves the changed registers against
the new synthesis, copies their cones into the routed database, and
stitches the new scan flops into chains of their own clock domain. Run 24
(`runs/r24_prefix_eco.rst`, commit d0a49c1) built it with every mend, the
sample FIFO's wait when all three resets start a flush included: the edit
routed in one try with no router stop, the new registers' clock pins meet
the slew bounds, and release 1.0's timing ECO followed. Run 25
(`runs/r25_prefix_eco.rst`, commit 9be460b) added one
more pass of the same kind on the timing ECO's routed extraction, which
mends the hold paths that the nets routed again beside its buffers moved
(two hold buffers). Both timing passes had stopped the router once on a
pin without access point. Run 26 (`runs/r26_prefix_eco.rst`, commit
9eab060) found why: a kept wire that ends on a pin at the edge of one of
the router's tiles, inside the tile that holds none of the pin's access
points. It built both passes again with those wires taken off first
(`flow/eco_pin_tiles.tcl`, three scan-enable nets), and each routed in
one try with no router stop. `views/1.1` and
`signoff/iqa_prefix_eco.frozen.toml` are run 26's.
`signoff run signoff/iqa_prefix_eco.toml --record` on it gave SIGNOFF
PASS, with setup +13.1 ps at SS and hold +4.0 ps at FF, and its figures
are in `runs/signoff.csv`. Every own check of the ECO passes, clk_core's
skew with its listed miss (102.9 ps at SS). `signoff run
signoff/iqa_prefix_eco.toml --release` on the same build then gave
SIGNOFF PASS, its record check included. That build was made in stages
(run 24 at d0a49c1, run 26 at 9eab060), not from a clean checkout in one
`make` run. `make signoff` with both releases was not run whole; from the
stage times of runs 18, 24 and 26 it takes about 8 hours on this machine,
against the 5 hours 30 minutes aimed at (`runs/r26_prefix_eco.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.06 GHz (0.9434 ns) at SS, 0.63 V, 100 C, 5% OCV | routed, worst setup slack in sign-off +26.2 ps at SS, +196.3 ps at TT, +264.0 ps at FF, both modes | 17, 18 |
| Sample and fabric clocks | 245.76 MHz and 250 MHz, asynchronous | met at every corner; crossings check passes with every crossing listed | 14 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in the SDC of both modes; hold +9.7 ps at SS, +7.1 ps at TT and +3.7 ps at FF in both modes (run 16: -1.7 ps at FF) | 17, 18 |
| Port budgets | 1.42 ns samples, 0.425 ns records, 2.2 ns AHB-Lite and irq | in the SDC from the mean clock arrival; clk_core's 72 port registers within 2.4 ps of their mean; the views meet the budgets in a wrapper at every corner | 17, 18 |
| Clock trees | the plan's targets: clk_core skew 65 ps on the worst setup paths, insertion 650 ps | insertion 408.0 ps at SS; skew 102.1 ps at SS and 81.3 ps at FF, **not met** (run 14: 96.5 ps) | 17, 18 |
| Modes | func and 100 MHz shift | both SDC files, both signed in every corner | 17, 18 |
| Full scan | every functional flop in a chain of at most 800, one domain a chain | 20 chains, longest 766, none unchained | 14 |
| Clock gating | idle units gated | 10 ICG cells behind `iqa_clock_gate`, each with its own reset flop | 14 |
| SLVT share | at most 32% of cells | 8.1% of 131,792 cells in the final database (`make check-floorplan-final`) | 19 |
| Outline | 1.4:1 box, NE notch of 40% x 45%, 52% starting utilization | 391.6 x 279.7 um, 51.85% over the L, 53.19% at legalized global placement | 14 |
| Pin sides | samples on the notch, records south, AHB-Lite west | all pins on their sides (floorplan check at global placement) | 14 |
| Geometry | nothing above M7 | no shape above M7 in GDS, DEF or abstract (`make check-layers` passes on runs 14, 15 and 17) | 17, 18 |
| Static IR drop | within 3% per rail | 1.86% on VDD (13.0 mV) and 2.34% on VSS (16.4 mV); `signoff` ir passes, figures read from its logs | 17, 18 |
| Transform time | both streams' symbols in 37,800 cycles | 21,697 cycles (`FIGURE transform_cycles`) | bench, d4edb67 |
| Stages alone | about 12,300 cycles at NUM_CMUL = 3 | 17,534 at NUM_CMUL = 2 | bench, d4edb67 |
| Loop latency | frequency word within 18 core cycles, both streams | 17 and 18 cycles (`make check-loop-latency`) | d4edb67 |
| SRAM area | at least 29,450 um2 | 29,451 um2 | 05 |
| Size | about 50,000 cells, at most 150,000 synthesized | 125,661 cells synthesized and 131,792 placed (sign-off's counts) | 17, 18 |
| Detection | 20 dB SNR, one path or a 6 dB echo at 24 samples, timing within 16 samples | one run of five passes; four miss the prefix length on one symbol (END 63 to 68 samples off) | d4edb67 |

Where a row names runs 17 and 18, run 17 measured the figure. Run 18 (the
release run) rebuilt the same database: its views, its pictures, its
recorded figures (setup at SS, hold at FF, wire, cell area, power) and its
static drop equal run 17's. Run 18's slacks at the other corners were not
read apart from the passing checks.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` on lock, design, bench, coverage and mutants of release 1.0 and of the ECO's patched copy, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make stack` | derives the M7 platform from the installed ASAP7 into `build/platform/asap7_m7` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow, stage by stage, into `build/iqa` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views` | clock trees, routing, fill, GDS and the hand-off views |
| `make eco` | the ECO on the routed database in two passes, the flow variants `eco1` and `eco`: slew, setup and hold repair on data paths with the last extraction's parasitics (no clock net changes), routing of what changed and a new extraction; the second pass repairs what the first one's extraction shows, and sign-off reads its database and GDS (`flow/eco.tcl`, `flow/eco_route.tcl`) |
| `make cts-probe` | clock trees alone on the placed database, with insertion by branch and slack before repair |
| `make signoff` | release 1.0: the flow to GDS with its ECO passes and the views, every `signoff` group of `signoff/iqa.toml` in both modes and all corners, then the project's own checks (`flow/signoff.sh`: RTL against the synthesized netlist, scan, layers, clocks, floorplan, loop latency, reset, detection and the views' checks); beside it the prefix-decision ECO (`make prefix-eco-signoff`): its build, views, `signoff/iqa_prefix_eco.toml` and its own checks (`eco/prefix_eco_signoff.sh`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make prefix-eco-src` | copies the sources to `build/prefix_eco/src`, applies the patches of `eco/` in order, writes the cases again with the patched generators and points the copy's `design.json` at the copy |
| `make prefix-eco` | the prefix-decision ECO on release 1.0's final database: synthesis of the patched RTL, the changed registers proved apart with ABC (`flow/prefix_eco_patch.py`), the edit with the new cones, their repair and legalization and global routing (`flow/prefix_eco.tcl`, variant `prefix_eco1`), detailed routing and extraction, then release 1.0's ECO pass on that extraction (variant `prefix_eco2`), routed and extracted, and the same pass once more on its extraction (variant `prefix_eco`), which mends the hold paths that the routed neighbour nets moved, and its GDS; each of the three routings first takes the wires off kept nets that would stop the router on a pin at a tile edge (`flow/eco_pin_tiles.tcl`) |
| `make ci-prefix-eco`, `make prefix-eco-check-*` | the copy's lock, design, bench, coverage and mutants; the own checks on the copy and on the ECO's database; `prefix-eco-check-reset-stream`, `-rec-drop` and `-num-cmul-3` for the three mended faults (the last builds the copy at NUM_CMUL = 3 and runs the design's runs against the model); each `-release` variant (and `prefix-eco-check-detection-release`) runs the same bench on release 1.0's RTL and must see it fail |
| `bash flow/resume.sh` | in a new checkout of the commit that a surviving `build/` was made from, dates its results after the checkout so that `make` goes on from the first missing stage; it stops on any difference from `build/source.manifest` |
| `make checks`, `make check-detection` | loop latency and four-state reset simulation, each with a negative run that must fail; the detection runs with the correlation peak off the symbol end, which pass when each figure that a run misses has its row in `tb/pending` and stays within the row's value, and fail on any other error or a row whose figure is met (`make check-detection-negative` runs it with an empty list and must see it fail; `make test-listed-misses` runs the judge on fixed logs) |
| `make check-scan`, `make check-layers`, `make check-clocks` | scan shift through every chain, nothing above M7, clock insertion, skew on the worst setup paths and port-register spread against the plan's clock tree targets |
| `make check-rtl-equiv` (and `-negative`) | proves the synthesized netlist equal to the RTL with Yosys and ABC, registers paired by name; the negative changes one gate and must see the check fail |
| `make check-views-lef`, `make check-views-gds`, `make check-views-timing` (each `-negative` too) | the abstract leaves the notch free, the layout has nothing in it, and each corner's model matches the block's port timing and meets the budgets in a wrapper |
| `make timing-report DB=3_5_place_dp.odb` | setup and hold summary, failing endpoints by unit, SLVT share |
| `python3 model/gen_cases.py` | regenerates the testbench cases in `tests/cases/` |

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout's Python module, GNU patch for the ECO's copy, and Python 3 with NumPy. `build/` is where every result goes; `make`
rebuilds it from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with formats, the slot
  schedule, the loop budget, resets, modes and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, records and the
  outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  the tests and runs that cover them.
- [doc/release.rst](doc/release.rst): release 1.0, what changed since the
  first full pass, and what is open at release.
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each
  run that decided something.
- [flow/README.md](flow/README.md): the flow, the stack script, the
  floorplan and the grid.

## Known weaknesses

- clk_core's tree misses the plan's skew target of 65 ps on the worst
  setup paths (run 17: 102.1 ps at SS and 81.3 ps at FF; run 14: 96.5 and
  83.3). Run 15 builds the tree without obstruction awareness, which
  brought the arrivals' spread from 95.2 to 69.3 ps and the insertion from
  440.8 to 408.9 ps, but the FFT's gated branch is now the early end, and
  the register tree and the gates' trees part at the port, so the 5%
  derates alone take about 35 ps of a path between them. One buffer in
  front of the FFT's gate took the worst skew from 115.5 to 87.3 ps on the
  tree stage's estimate; it is not in the flow (`runs/r15_clean_build.rst`).
- Each SRAM's clock joins the leaf of its nearest flop, which can hang on
  another branch than the registers that write it, so hold at the SRAM
  inputs needs buffers. The ECO's first pass repairs those inputs with
  20 ps of hold uncertainty, a margin set before the cause of run 15's
  gap was known. In run 16 it inserted 774 buffers and routed 11,348 nets
  again, for one path that the second pass then had to mend anyway.
- Release 1.0's ECO passes still stop the router on scan pins without
  access point (DRT-1231 on `u_fft.g_cmul[1].u_cmul.operand_re[12]` SE in
  runs 15 to 18, and on four SI pins in the first pass of runs 16 and
  18), each stop costing a routing try of 7 to 17 minutes. Run 26 found
  the cause (`flow/eco_pin_tiles.tcl`): a wire ends on a pin at the edge
  of one of the router's tiles, inside the tile that holds none of the
  pin's access points. The prefix-decision ECO clears the kept wires of
  that kind before it routes; release 1.0's passes do not, since that
  would change release 1.0's database. The four SI stops came in the
  router's third iteration, whose tiles are shifted, on wires that the
  router had drawn itself earlier in the same try, which no clearing
  before routing can reach.
- Detection with the correlation peak off the symbol end misses the plan's
  detection conditions (`make check-detection`, each failing run a listed
  miss in `tb/pending` with its figure). In four of five runs one symbol's prefix length is
  decided wrong by the run-length test (`LONG_MIN` 190), which puts its END
  63 to 68 samples off against 16. Records and accumulators equal the
  model's, so the plan's prefix decision is what misses. The run at 20 dB
  with one path (`+test=detect +case=detect_snr`) passes.
- `make signoff SIGNOFF_ARGS="--release --record"` stops at its sign-off
  step, because the command refuses the two options together; run
  `--release` and `--record` in runs of their own (run 18).
- The main bench catches 26 of the 30 drawn mutants and 15 of the 20
  control mutants alone, and 27 and 15 with the extra benches. Survivor 20
  (the twiddle init's upper clamp on the sine) cannot be reached, because
  the init has no input and its largest sine is 23,135. 90 is equivalent
  to `s_smp_tready`; 6, 28, 96, 100, 101 and 104 are those of run 02.
- The main bench's twelve runs take 48 s, against the 40 s aimed at
  (52 s on release 1.1's copy).
- Release 1.1's design bench judges a core reset at the ports only, and
  keeps its bound of six sample periods for `s_smp_tready` after the
  third core edge, since the mended core reset takes effect only once the
  port has closed (12 to 22 ns later). The strict check, no beat taken
  while the core reset is in effect, reads the core's own reset and runs
  in `make prefix-eco-check-reset-stream` only.
- No bench run brings two lock, ECC or overflow events closer than the
  fabric domain sees. Their toggles in release 1.1 were checked by
  reasoning on the RTL; only the drop toggles have a run
  (`prefix-eco-check-rec-drop`).
- The NUM_CMUL = 3 runs build the copy with the top's default raised to 3,
  because the bench may not override parameters; the flow and sign-off
  build NUM_CMUL = 2 only.
- The sample domain's overflow toggles are still cleared by the sample
  reset, so a sample reset alone can set the OVERFLOW bit again of a
  stream that has dropped beats since the previous one. Clear both bits
  after a sample reset. The core's event toggles hold through a core reset
  alone.
- The correlator, CORDIC and delay line rely on each stream's samples
  being at least four core cycles apart and on producers holding their
  values. Simulation assertions at their inputs check this in every RTL
  bench run, but synthesis leaves them out, so gate-level simulation does
  not check it.
- The core domain has 13,006 scan flops in 17 chains of at most 800
  (13,600), so about 600 more core flops would need another chain, and
  NUM_CHAINS is fixed.
- M7 carries almost no signal wire (1.5 mm of 683 mm in run 14).
- The flow's own drop estimate (`flow/ir_estimate.tcl`, 25% in run 14)
  reads far more than sign-off's static drop, so it is no guide to a
  change of the grid.
- The KLayout DRC deck still names the removed layers.
- The scan shift check simulates only the cells on the chains (about a
  tenth of the netlist), with cell models generated from Liberty.
- The placement repair uses only threshold-voltage swaps and upsizing; the
  stock repair with every move type does not finish a pass at this size.
- The carry-save rows and prefix adders are written out again in the
  multipliers, the squarers, the accumulators and the twiddle init; only
  the correlator's trees are a shared module (`iqa_corr_tree`).
