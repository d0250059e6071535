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

![placed layout, run 05](runs/img/placed_r05.png)

The picture shows run 05 after detailed placement: SRAMs in purple, the
notch in grey, scan flops by clock (core blue, sample green, fabric orange),
other cells grey, pins red.

## Status

The design is **not signed off**, and the RTL is **not frozen**. At commit
98b0326 the full RTL passes `signoff` on lock, design, bench, coverage and
mutants (26 of 30 and 15 of 20, with the sample-FIFO overflow bench), the
project's loop-latency and four-state reset checks pass, and the placed
database holds every macro on the designed L floorplan with setup timing at
the slow corner within 1.1 ps of the period before the clock tree (run 05).
Its clock tree is built (run 06), but the tree leaves 284 ps of skew
between the gated and the free branches, so after the tree setup misses by
123 ps and hold by 179 ps. Routing, GDS, hand-off views and the full
sign-off run of this netlist are not done. Run 03's older netlist was taken through the
clock tree and detailed routing to prove the back end (run 04). Figures that
rest on the SRAMs' typical-only timing views are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock | 1.06 GHz (0.9434 ns) at SS, 0.63 V, 100 C, 5% OCV | placed WNS -1.1 ps, TNS -1.7 ps, 3 failing endpoints, before the clock tree; WNS -123.4 ps after the tree and repair | 05, 06 |
| Sample and fabric clocks | 245.76 MHz and 250 MHz, asynchronous | constrained with bounded crossings; met at placement | 05 |
| Setup and hold uncertainty | 3% of each period, 8 ps | in the SDC of both modes; hold -178.8 ps after the tree and 13,431 hold buffers | 06 |
| Port budgets | 1.42 ns samples, 0.425 ns records, 2.2 ns AHB-Lite and irq | in the SDC from the mean clock arrival | 05 |
| Modes | func and 100 MHz shift | both SDC files | 05 |
| Full scan | every functional flop in a chain of at most 800, one domain a chain | 20 chains, longest 753, none unchained | 05 |
| Clock gating | idle units gated | 10 ICG cells behind `iqa_clock_gate` | 05 |
| SLVT share | at most 32% of cells | 9.9% of 123,641 placed cells | 05 |
| Outline | 1.4:1 box, NE notch of 40% x 45%, 52% starting utilization | 391.6 x 279.7 um, 52.00% over the L | 05 |
| Pin sides | samples on the notch, records south, AHB-Lite west | all pins on their sides (floorplan check) | 05 |
| Geometry | nothing above M7 | stack script keeps no M8, M9, V7, V8, V9 or Pad; no GDS of this netlist yet | 04 |
| Static IR drop | within 3% per rail | not measured | |
| Transform time | both streams' symbols in 37,800 cycles | 21,697 cycles (`FIGURE transform_cycles`) | bench, 5526968 |
| Stages alone | about 12,300 cycles at NUM_CMUL = 3 | 17,534 at NUM_CMUL = 2 | bench, 5526968 |
| Loop latency | frequency word within 18 core cycles, both streams | 17 and 18 cycles, both last samples popped in the same cycle (`make check-loop-latency`) | 5526968 |
| SRAM area | at least 29,450 um2 | 29,451 um2 | 05 |
| Size | about 50,000 cells, at most 150,000 synthesized | 127,841 cells synthesized | 05 |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, `signoff` on lock, design, bench, coverage and mutants, the flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan and scan check |
| `make stack` | derives the M7 platform from the installed ASAP7 into `build/platform/asap7_m7` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow, stage by stage, into `build/iqa` |
| `make cts`, `make grt`, `make route`, `make final`, `make gds`, `make views` | clock trees, routing, fill, GDS and the hand-off views |
| `make signoff` | every `signoff` group in both modes and all corners, then the project's own checks (`flow/signoff.sh`) |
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

- The stock clock tree clocks the working-memory wrappers' registers up to
  291 ps after the gated datapath registers they feed (run 06), so timing
  after the tree misses; routing, GDS, views and the full sign-off run of
  the current netlist are still to do. Run 04 routed only run 03's
  netlist, and its detailed routing took two hours.
- Extra benches do not count at a release, and the main bench alone
  catches 25 of the 30 drawn mutants (the bar is 26); the sample-FIFO
  overflow bench brings it to 26.
- Global routing crowds M2 and M3 (28% and 43% of the wire in run 04) and
  leaves M7 nearly empty.
- The core domain has 12,798 flops for 17 chains of 800 (13,600), so about
  800 more core flops would need a twenty-first chain, and NUM_CHAINS is
  fixed.
- The bench's twelve runs take 37 to 53 s depending on the machine's load,
  against the 40 s aimed at.
- The static IR drop is not measured: the flow's own estimate and hand
  figures disagree by an order of magnitude.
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
