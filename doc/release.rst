Release notes
=============

Release 1.1
-----------

Release 1.1 is one functional ECO on release 1.0's final database.
It carries the new prefix decision: the flat-top test of the correlation
48 samples after the predicted end decides the prefix length, acquisition
takes only runs of 64 samples or more, and lock is earned only on settled
short hits within 8 samples (the plan's Tracking loop and Prefix decision
sections, in ``eco/plan.patch``). It also mends three faults of release
1.0's RTL (``eco/fixes_rtl.patch``, design review F1 to F3):

- The sample port closes before a core reset takes effect, so it takes
  no beat while the core is in reset, also when all three resets come as
  a flush exchange ends (F1).
- At NUM_CMUL = 3 no bank of the working memory is read and written in
  one cycle, so the transform is right at the planned size. The
  NUM_CMUL = 2 netlist of the FFT is unchanged (F2).
- ``REC_DROP`` has one toggle for each stream, and the lock, ECC and
  overflow events can no longer come closer than the fabric domain sees
  (F3).

Its RTL, bench, cases, model and documents are patches in ``eco/``, and
release 1.0's sources and database stay as they are.

What is done: on the patched copy the bench, coverage and mutants pass with
scores no lower than release 1.0's, the loop still meets 18 core cycles,
the four-state reset check passes, and all 13 detection runs pass, which
release 1.0's RTL fails. The runs for F1 to F3 pass on the copy and fail
on release 1.0's RTL. The physical ECO script finds the changed and new
registers with an ABC proof of both syntheses and copies their cones into
the routed database (runs 21 and 22).

Its release record is run 26 (``runs/r26_prefix_eco.rst``): run 24
built the ECO with every mend at commit d0a49c1, from synthesis through
the edit and the timing repair, and run 26 routed the timing ECO, ran the
same ECO pass once more on its routed extraction (two hold buffers, as
run 25 added first) and routed it, at commit 9eab060. Each routing took
one try with no router stop, since the kept wires that stopped runs 24
and 25 are taken off first. ``signoff run
signoff/iqa_prefix_eco.toml --record`` on that build gave SIGNOFF PASS
(figures in ``runs/signoff.csv`` at commit 9c12856), and ``--release`` on
the same build gave SIGNOFF PASS, with setup +13.1 ps at SS and hold
+4.0 ps at FF. The hand-off views are ``views/1.1`` (the abstract and the
SS, TT and FF models) and the frozen table is
``signoff/iqa_prefix_eco.frozen.toml``, both from run 26.

What is open:

- clk_core's skew is a listed miss of the ECO's check-clocks (102.9 ps at
  SS against the plan's 65 ps), as in release 1.0, so by the project's
  rule release 1.1 is not signed off.
- The build was made in stages on one machine, not from a clean checkout
  in one ``make`` run. ``make signoff`` with both releases was not run
  whole; from the stage times of runs 18, 24 and 26 it takes about 8
  hours on this machine, against the 5 hours 30 minutes aimed at.

Release 1.0
-----------

Release 1.0 of Damodar-IQA is commit 2d54391. Its
release record is run 18 (``runs/r18_release.rst``): one ``make signoff``
from a clean checkout of that commit into an empty ``build/``, with
``signoff run signoff/iqa.toml --release`` on its build.

The hand-off views of the release are the ones committed under ``views/``
at that commit (the abstract ``iqa.lef`` and the SS, TT and FF models
``iqa_ss.lib``, ``iqa_tt.lib`` and ``iqa_ff.lib``); sign-off's ``rebuilt``
check holds them equal to the views that run 18 built. The GDS, the
powered netlist, the SPEF of each corner and the SDC of each mode are
build products of ``make views`` (``doc/integration.rst``).

Changes since the first full pass
---------------------------------

The first full pass was run 08 (commit 92eae2e): routed, GDS and sign-off
of the frozen netlist, with setup +2.3 ps at SS and hold -27.1 ps in shift
mode. Since then:

Function

- The core's event toggles hold through a core reset alone, so that it
  raises no ``IRQ_STATUS`` bit (70bd21f).
- The AHB-Lite slave answers IDLE data phases and other slaves'
  transfers with OKAY and no wait state, also in the first cycle after a
  fabric reset, so it may stand alone on its bus; the interface
  specification settles it (7a5871a) and the bench's fabric-reset runs
  cover it (8aefb30).
- Simulation assertions at the inputs of the correlator, CORDIC and delay
  line check the four-cycle sample spacing, and the correlator keeps up
  with samples four cycles apart (b532c57).
- Each clock gate registers the core reset beside it, loaded from the
  reset synchronizer's second stage (df8ab08).
- Register copies for the selects that placement had buffered into slow
  trees (16230e6); radix-4 Booth digits in the correlator's product trees,
  six carry-save levels instead of eight (d470298); a third copy of each
  CORDIC stage's sign for the angle select (5d5982d).
- Directed bench runs for core resets after each interrupt event, fabric
  resets on a single-slave bus, sample backlogs behind a stopped core
  clock and a core reset, and an RB sum past 2^34 (8aefb30); detection
  runs with the correlation peak off the symbol end against the plan's
  detection conditions (6c5d780).

Flow

- Synthesis keeps register names, so that the RTL comparison pairs them
  (6c78e26).
- The outline is sized on run 12's frozen cell area, and the
  specification's outline goal holds it (020f38a, c527075).
- The clock tree stage gives each SRAM its own clock buffer before repair
  and routing (c99c628), restitches the scan chains leaf by leaf (hold
  buffers 10,966 to 6,698 on run 12's placement, f4f7ac2) and builds
  without obstruction awareness (6991984).
- Wire estimates from ``flow/layer_rc.tcl`` and a setup repair margin of
  10 ps over the estimates (04741c2, d341f4a), from the correlation of
  run 13.
- The ECO on the routed database repairs data paths only, in two passes:
  the second pass repairs on the first pass's extraction (b347e76,
  88bda3b, c414c0f, dd834a2).
- Hand-off views: the abstract with obstructions over the L only, a
  Liberty model for each corner from its own session, the powered
  netlist, the SPEF and the mode constraints, with their own checks
  (4b30c70, e2dfb61, 2c5541b).
- Own checks added: check-clocks against the plan's clock tree targets
  (03d310b), check-rtl-equiv (8755d09), check-detection (966c7a2, 7c9844f), the
  views' checks, each with a negative that must fail.

Results
-------

Run 18 reached ``SIGNOFF PASS`` with ``--release`` in both modes and at
every corner: 30 groups passed, setup +26.2 ps at SS and hold +3.7 ps at FF.
The run took about 3 hours 20 minutes. The README's table
lists every target against its measured figure and the run that made it.

The release is not signed off. Its own checks miss in the rows below, and
a design counts as signed off only when one run gives ``SIGNOFF PASS`` and
the project's own scripts pass. A clean ``make signoff`` of the same
commit on another machine of this kind, where every stage took about
twice run 18's time, read ``SIGNOFF FAIL`` on ``rtl`` alone (564
registers' next states reported as differing). Runs 19 and 20 found the
cause (``runs/r20_rtl_search_limit.rst``). The check searches for constant
and equal registers among those that it cannot pair by name, and signoff
1.6d ends that search after 30 minutes of wall time, whatever the
patience. On this machine at full speed the search ends by itself and the
check passes. With every job at half speed it is cut, and the check fails
on the same 564 registers.

Open at release
---------------

``tb/pending`` lists one fault of the command, with a reason that starts
with 'tool:', and the project's own misses, each with its figure. These
hold the release from sign-off:

- ``iqa:rtl:registers``: the ``rtl`` check's search limit (above). A run
  whose search is cut reads ``SIGNOFF OPEN`` (run 20 at half speed), and
  with ``--release`` it fails. ``make check-rtl-equiv`` and sign-off's
  ``equiv`` stand in, and both pass on this release.

- ``clocks-clk_core-skew``: clk_core's skew on its worst setup paths is
  102.1 ps at SS and 81.3 ps at FF (run 18, as run 17) against the plan's
  65 ps, listed up to 102.1 ps. Insertion (408.0 ps at SS) and the port
  registers' spread (2.4 ps) meet their targets, and sign-off's timing
  passes with the skew as built.
- ``CASE-timing`` and ``CASE-prefix`` of detect_offset_a, detect_offset_b,
  detect_two_path and detect_slots: with the correlation peak off the
  symbol end, one symbol's prefix length is decided wrong by the
  run-length test in each run (two in detect_offset_b), and its END is 63
  to 68 samples off against 16. The run at 20 dB with one path passes.
  Records and accumulators equal the model's in every run, so the plan's
  prefix decision is what misses, not the RTL against the plan.

Faults of this release that the checks above do not show, mended in
release 1.1 (design review F1 to F3): the sample port takes beats for two
to four sample cycles after a core reset has taken effect, every transform
is wrong when the RTL is built at NUM_CMUL = 3, and ``REC_DROP`` can be
lost when both streams drop a record a few core cycles apart.

Until commit 3f35ef9 a row of ``tb/pending`` waived the whole of its check
(design review F4), and ``make check-detection`` took a run as failed
whenever Verilator printed its report after ``BENCH PASS``. The rows now
name single figures with their values, and the check reads the bench's
own verdict and failure lines.

The README's Known weaknesses lists the rest, among them the SRAMs'
typical-only timing views and the derate that stands for them.
