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
(`doc/plan.rst`, Floorplan, derives the outline from it); commit 6c78e26
changed only how it is synthesized. Run 12 built a clean checkout of commit
7b87bde with one `make signoff` into an empty `build/`: synthesis,
floorplan, placement, clock trees, routing, the ECO stage (`make eco`: a
clock buffer for each SRAM with extra hold margin at its pin, slew and hold
repair, and routing of what changed), GDS, the hand-off views, then
`signoff run signoff/iqa.toml --record` and the project's own checks.
The run reached its verdict about 5 hours 36 minutes after it started:

    SIGNOFF OPEN iqa (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open, and listed in `signoff/pending`:

- slack: setup misses at SS by 9.4 ps on four endpoints behind a select
  signal that placement buffered to 174 loads, and by 1 to 4 ps in the
  correlator's second adder row; it passes at TT and FF. Hold misses at FF
  by up to 9.9 ps on six SRAM inputs, in both modes. Everything else
  passes, the scan inputs' shift-mode hold of runs 08 to 10 included.
  Commit 88bda3b adds setup repair by sizing to the ECO stage (setup +5.1 ps
  in the flow's extracted view on a copy of run 12's routed database); it
  has not been routed or signed off.
- rtl: 629 of 14,562 registers' next states differ from the RTL on run
  12's final netlist (`u_fft.u_sched.waiting`, `u_cordic.rotate_z` and
  more), and 343 RTL registers (`u_rec.entries`) find no partner, although
  the synthesized netlist of the same synthesis passed in run 11. What the
  flow changes after synthesis has not been found yet.

The project's own checks all passed on run 12's database: scan shift
through every chain, nothing above M7, clock insertion and port-register
spread, the floorplan, loop latency and four-state reset.
`runs/signoff.csv` holds run 12's figures. Figures that rest on the SRAMs' typical-only timing views are
estimates.

![ECO cells, run 12](runs/img/r12_eco_cells.png)

The second picture marks in red the 536 cells that run 12's ECO added or
resized, most of them hold buffers at the SRAMs' inputs and at the ports.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.06 GHz (0.9434 ns) at SS, 0.63 V, 100 C, 5% OCV | routed, sign-off setup slack -9.4 ps at SS (4 endpoints), +178.0 ps at TT, +247.3 ps at FF | 12 |
| Sample and fabric clocks | 245.76 MHz and 250 MHz, asynchronous | met at every corner; crossings check passes with every crossing listed | 12 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in the SDC of both modes; hold +7.5 ps at SS and +5.6 ps at TT in both modes, -9.9 ps at FF on 5 SRAM inputs (run 10: -24.4 ps in shift mode from `scan_in[17]`) | 12 |
| Port budgets | 1.42 ns samples, 0.425 ns records, 2.2 ns AHB-Lite and irq | in the SDC from the mean clock arrival; port registers of clk_core within 9.6 ps of each other | 07, 08 |
| Modes | func and 100 MHz shift | both SDC files | 05 |
| Full scan | every functional flop in a chain of at most 800, one domain a chain | 20 chains, longest 750, none unchained; shift simulation through every chain passes | 12 |
| Clock gating | idle units gated | 10 ICG cells behind `iqa_clock_gate` | 05 |
| SLVT share | at most 32% of cells | 9.4% of 137,260 cells (fill and taps aside) | 12 |
| Outline | 1.4:1 box, NE notch of 40% x 45%, 52% starting utilization | 391.6 x 279.7 um, 51.90% over the L, 54.90% after routing without fill | 12 |
| Pin sides | samples on the notch, records south, AHB-Lite west | all pins on their sides (floorplan check on the final database) | 12 |
| Geometry | nothing above M7 | no shape above M7 in GDS, DEF or abstract (`make check-layers`) | 12 |
| Static IR drop | within 3% per rail | 1.86% on VDD, 2.34% on VSS at the workload's 134.5 mW (`signoff` ir) | 12 |
| Transform time | both streams' symbols in 37,800 cycles | 21,697 cycles (`FIGURE transform_cycles`) | bench, 5526968 |
| Stages alone | about 12,300 cycles at NUM_CMUL = 3 | 17,534 at NUM_CMUL = 2 | bench, 5526968 |
| Loop latency | frequency word within 18 core cycles, both streams | 17 and 18 cycles, both last samples popped in the same cycle (`make check-loop-latency`) | 5526968 |
| SRAM area | at least 29,450 um2 | 29,451 um2 | 05 |
| Size | about 50,000 cells, at most 150,000 synthesized | 126,955 cells synthesized, 137,260 after the ECO (run 10's netlist: 127,841 and 138,142) | 12 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make stack` | derives the M7 platform from the installed ASAP7 into `build/platform/asap7_m7` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow, stage by stage, into `build/iqa` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views` | clock trees, routing, fill, GDS and the hand-off views |
| `make eco` | the ECO stage on the routed database: a clock buffer for each SRAM, slew, setup and hold repair with its extracted parasitics, routing of what changed, a new final report and GDS in the flow variant `eco`, which sign-off reads (`flow/eco.tcl`, `flow/eco_route.tcl`) |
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

- Each clock gate takes the core reset from a flop of its own beside it,
  loaded from the synchronizer's second stage, because the shared reset net
  reached the gates' enables up to 235 ps late before repair (run 07). Run
  07 built this alternative only to the tree stage, where its enables met
  before repair and hold repair fell from 3,959 to 2,732 endpoints; no full
  flow has run on it yet.
- Setup at SS misses by 9.4 ps after run 12's ECO, which repaired only
  hold; the setup repair of commit 88bda3b has not been routed.
- The ECO stage times the clock wires it adds without parasitics and
  stands in for them with hold uncertainty at the registers concerned. The
  margins come from runs 09 and 10. With those of commit cd08567, run 12
  still missed hold by 9.9 ps at FF on six SRAM inputs that the stage had
  seen at +4 ps.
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
- The sample domain's overflow toggles are still cleared by the sample
  reset, so a sample reset alone can set a false overflow bit in
  IRQ_STATUS. The core's event toggles hold through a core reset alone.
- The correlator, CORDIC and delay line rely on samples arriving at least
  four cycles apart and on producers holding their values until the next
  sample. Simulation assertions at their inputs check this, and synthesis
  does not see them, so a netlist run does not check it.
- The scan shift check simulates only the cells on the chains (about a
  tenth of the netlist), with cell models generated from Liberty.
- The placement repair uses only threshold-voltage swaps and upsizing; the
  stock repair with every move type does not finish a pass at this size.
- The carry-save rows and prefix adders are written out again in the
  multipliers, the squarers, the accumulators and the twiddle init; only the
  correlator's trees are a shared module (`iqa_corr_tree`).
