Damodar-IQA integration guide
=============================

The ``iqa`` block is a hard macro for ASAP7 with the metal stack cut to M7.
Its outline is an L: a 391.608 x 279.72 um box with a 156.654 x 126.36 um
notch cut from its north-east corner. The notch belongs to you. It is left
free for the link deframer, whose sample stream enters the block on the
notch's edges. The block takes three asynchronous clocks, gives a record
stream and is configured and read over AHB-Lite. What it computes is in the
Damodar-IQA plan, and its ports, registers and record format are in the
Damodar-IQA interface specification.

The views described here were built from run 17. Run 18, the release run
of release 1.0 (one clean build of commit 2d54391), and run 19 built them
again, and sign-off's ``rebuilt`` check found them equal each time. The
block is not signed off: two of its own checks miss, and sign-off's RTL
comparison fails on a slow or loaded machine because of the sign-off
command's own search limit (Known limits).

Outline and notch
-----------------

The block's origin is the south-west corner of the box. Every coordinate
below is in um from that origin.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Box (LEF ``SIZE``)
     - 391.608 x 279.72
   * - Notch
     - from (234.954, 153.36) to (391.608, 279.72)
   * - Area of the L
     - 89,745.8 um2
   * - Outline of the L
     - (0, 0), (391.608, 0), (391.608, 153.36), (234.954, 153.36),
       (234.954, 279.72), (0, 279.72)

The block holds no cell, wire, pin or supply shape inside the notch, and
its abstract has no obstruction there. You can place cells in the notch and
route across it on every layer from M1 to M7. The notch's corner lies on
the kit's placement grid (0.054 um sites, 0.27 um rows) counted from the
block's origin, so rows that continue the block's grid fill the notch
exactly. The block's own rows stop four sites short of the notch, and no
rail of the block runs along its edge.

The abstract (``iqa.lef``) obstructs M1 to M7 and the threshold-voltage
implant layers over the L only, with two rectangles for each layer. A tool
that honours obstructions therefore sees the notch as open. A tool that
takes a macro by its ``SIZE`` box alone keeps the notch closed. For such a
tool, define an ``OVERLAP`` layer in the technology LEF (the kit's has it
commented out) and add an obstruction on it with the outline of the L
above. The abstract carries that polygon as a comment in its header.

The block's GDS holds no shape over the notch. Run 14's GDS carried the
final DEF's placement blockage there as one box on GDS layer 26/0; from run
15 the stack script turns that part of the DEF reader off.

Pins
----

Signal pins sit on the outline of the L, each a single rectangle on M4 or
M5. The sample port, its clock and its reset are on the notch's west edge,
so the deframer can reach them without crossing the block. The record port
with the core clock and reset is on the south edge. AHB-Lite, the
interrupt, the fabric clock and reset and the scan ports are on the west
edge.

.. pin table from flow/views_doc.py
.. Written by make views-doc from the abstract of run 17.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 18 40

   * - Port
     - Dir
     - Layer
     - Side
     - Pin centre (um)
   * - ``s_smp_tdata[31:0]``
     - input
     - M4
     - notch, west edge
     - 234.704, 158.892 (bit 0) to 234.704, 252.636 (bit 31)
   * - ``clk_sample``
     - input
     - M4
     - notch, west edge
     - 234.704, 255.660
   * - ``rst_sample_n``
     - input
     - M4
     - notch, west edge
     - 234.704, 258.684
   * - ``s_smp_tready``
     - output
     - M4
     - notch, west edge
     - 234.704, 261.708
   * - ``s_smp_tuser[1:0]``
     - input
     - M4
     - notch, west edge
     - 234.704, 264.732 (bit 0) to 234.704, 267.756 (bit 1)
   * - ``s_smp_tvalid``
     - input
     - M4
     - notch, west edge
     - 234.704, 270.780
   * - ``m_rec_tdata[63:0]``
     - output
     - M5
     - south
     - 84.252, 0.250 (bit 0) to 159.852, 0.250 (bit 63)
   * - ``clk_core``
     - input
     - M5
     - south
     - 161.052, 0.250
   * - ``rst_core_n``
     - input
     - M5
     - south
     - 162.252, 0.250
   * - ``m_rec_tlast``
     - output
     - M5
     - south
     - 163.452, 0.250
   * - ``m_rec_tready``
     - input
     - M5
     - south
     - 164.652, 0.250
   * - ``m_rec_tvalid``
     - output
     - M5
     - south
     - 165.852, 0.250
   * - ``scan_out[19:0]``
     - output
     - M4
     - west
     - 0.250, 6.540 (bit 0) to 0.250, 20.220 (bit 19)
   * - ``scan_in[19:0]``
     - input
     - M4
     - west
     - 0.250, 20.940 (bit 0) to 0.250, 34.620 (bit 19)
   * - ``scan_en``
     - input
     - M4
     - west
     - 0.250, 35.340
   * - ``test_mode``
     - input
     - M4
     - west
     - 0.250, 36.060
   * - ``ahb_haddr[15:0]``
     - input
     - M4
     - west
     - 0.250, 36.780 (bit 0) to 0.250, 47.580 (bit 15)
   * - ``ahb_hsel``
     - input
     - M4
     - west
     - 0.250, 48.300
   * - ``ahb_hsize[2:0]``
     - input
     - M4
     - west
     - 0.250, 49.020 (bit 0) to 0.250, 50.460 (bit 2)
   * - ``ahb_htrans[1:0]``
     - input
     - M4
     - west
     - 0.250, 51.180 (bit 0) to 0.250, 51.900 (bit 1)
   * - ``ahb_hwrite``
     - input
     - M4
     - west
     - 0.250, 52.620
   * - ``clk_fabric``
     - input
     - M4
     - west
     - 0.250, 53.340
   * - ``rst_fabric_n``
     - input
     - M4
     - west
     - 0.250, 54.060
   * - ``ahb_hwdata[31:0]``
     - input
     - M4
     - west
     - 0.250, 54.780 (bit 0) to 0.250, 77.100 (bit 31)
   * - ``ahb_hready``
     - input
     - M4
     - west
     - 0.250, 77.820
   * - ``ahb_hreadyout``
     - output
     - M4
     - west
     - 0.250, 78.540
   * - ``ahb_hresp``
     - output
     - M4
     - west
     - 0.250, 79.260
   * - ``ahb_hrdata[31:0]``
     - output
     - M4
     - west
     - 0.250, 79.980 (bit 0) to 0.250, 102.300 (bit 31)
   * - ``irq``
     - output
     - M4
     - west
     - 0.250, 103.020

.. end of pin table

The supply pins are the block's M7 straps, 0.544 um wide, in VSS and VDD
pairs on a 10.8 um pitch (36 straps each). The 22 pairs west of the notch
run from y = 2.151 to 277.569 um. The 14 pairs under the notch stop at
y = 153.288 um, below its edge. Connect your grid to every strap. Your M7
must not cross the L other than with those straps, because the abstract
obstructs all of M7 over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Frequency
     - Period
     - Enters on
     - Domain
   * - ``clk_core``
     - 1.06 GHz
     - 943.4 ps
     - south edge
     - processing and the record port
   * - ``clk_sample``
     - 245.76 MHz
     - 4,069 ps
     - notch, beside the samples
     - the sample port and the write side of the sample FIFOs
   * - ``clk_fabric``
     - 250 MHz
     - 4,000 ps
     - west edge
     - AHB-Lite, the register file and the interrupt

Each clock enters beside the ports it times, so ``clk_sample`` can come
from the deframer with its samples. The three clocks are asynchronous to
each other, and you may derive them from unrelated sources. The block
expects 3% of each period as setup uncertainty and 8 ps as hold uncertainty
on each clock. Every clock must run whenever a reset is asserted or
released.

Signals cross between domains at these places only, each bounded inside the
block to the shorter of the two periods:

* two sample FIFOs (16 entries of 34 bits) from the sample to the core
  domain, with Gray-coded pointers and a flush handshake;
* the bridge between the fabric and the core domain, with a request and
  acknowledge handshake and held read data;
* status levels and event toggles of the core and sample domains,
  synchronized into the fabric domain for the interrupt;
* the three reset ports, each synchronized into its own domain and also
  into the domains that watch for power-up.

You therefore need no timing relation between the clocks at the chip
level. Declare them asynchronous to each other in your constraints.

Resets
------

Each domain has its own active-low reset port (``rst_core_n``,
``rst_sample_n``, ``rst_fabric_n``). You may assert and release them
asynchronously. Each is synchronized by three flops in its own domain, so a
reset takes effect at the third rising clock edge at which the port is low
and ends at the third rising edge at which it is high again.

At power-up, hold all three ports low together for at least 8 cycles of the
slowest clock (about 33 ns) with all clocks running. Only this overlap
clears the record output stage, the AHB-Lite data phase and the core's
event toggles at once.
Without it, ``m_rec_tvalid`` can come up high with a random beat. After
power-up you may release the three resets in any order. The core reads its
configuration from the register file after its own reset, and
``STATUS.CORE_READY`` rises only after the fabric reset has also ended and
that load is done, so software must wait for ``CORE_READY`` whatever the
order.

A reset of one domain alone shows at the ports as follows.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports
   * - core
     - ``s_smp_tready`` falls while both sample FIFOs are flushed. The record
       port first finishes the beat on offer; a record cut after its first
       beat is closed by a second beat with TLAST and the ABORT bit. Queued
       records are lost. Core reads over AHB-Lite end with ERROR until
       ``CORE_READY`` rises again. The reset sets no ``IRQ_STATUS`` bit,
       and an event from before it still sets its bit. An ACC_CLEAR still
       pending ends with the reset's own clear, so ``CTRL.ACC_CLEAR`` reads
       0 and ``CLEAR_DONE`` is not set, unless the core had not yet taken
       it. Then it is carried out after ``CORE_READY`` rises.
   * - sample
     - ``s_smp_tready`` is low from the first cycle of the reset until the
       flush handshake ends. Both streams drop to acquisition. A stream
       that has dropped an odd number of beats since the previous sample
       reset sets its ``OVERFLOW`` bit again, so clear ``OVERFLOW0`` and
       ``OVERFLOW1`` after a sample reset.
   * - fabric
     - ``ahb_hreadyout`` is low. A transfer to the block stalled in its
       data phase ends with ERROR after the reset, and an IDLE data phase
       or one addressed to another slave ends with OKAY in the first cycle
       after it. The register file, ``IRQ_STATUS`` included, returns to
       its reset values while the core keeps working on its own copy. The
       reset sets no ``IRQ_STATUS`` bit.

Port budgets
------------

In mission mode the block is closed to these budgets. Each counts from the
mean clock arrival at the registers of its clock, and sign-off and
``make check-clocks`` hold the port registers close to that mean. The outside
logic may take up to the budget before an input arrives or after an output
leaves, and the block meets its own setup and hold with the rest of the
period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``s_smp_*``
     - ``clk_sample``
     - 1,420 ps
     - 1,420 ps
   * - ``m_rec_*``
     - ``clk_core``
     - 425 ps
     - 425 ps
   * - ``ahb_*``, ``irq``
     - ``clk_fabric``
     - 2,200 ps
     - 2,200 ps

The budgets assume that your launching and capturing flops see their clock
at the same time as the block's port registers, each input is driven by
BUFx4_ASAP7_75t_L and each output sees 10 fF. Inputs may change from the
mean arrival on, and the block's outputs change no earlier than that, so the
budgets leave no hold time to your flops. Every AHB-Lite output, ``irq``,
``s_smp_tready`` and the record outputs come from flops, and no input
reaches an output in the same cycle.

The mean clock arrival at the registers, measured from the block's clock
pin with the flow's extraction and no driver on the clock pin, is the
following (ps).

.. arrival table from flow/views_doc.py
.. Written by make views-doc from the flat timing of run 17 (check-views-timing).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 318.4
     - 253.9
     - 216.6
   * - ``clk_fabric``
     - 110.0
     - 88.0
     - 75.4
   * - ``clk_sample``
     - 145.5
     - 121.1
     - 107.0

.. end of arrival table

Balance your clock tree so that the flops at these ports see their clock
that much later than the block's clock pin, or tighten the budgets by the
difference. The reset ports and, in mission mode, the scan ports have no
budget. Inside the block they are bounded to one period and have no hold
check, so their models carry setup times only.

Interface rules
---------------

**AHB-Lite.** The block is a slave that takes 32-bit word accesses only.
Any other size, an unaligned or an unmapped address ends with the two-cycle
ERROR response. Register reads take one wait state, and core reads take
the wait states given in the interface specification, section Latencies.
IDLE and BUSY transfers and transfers to other slaves end with OKAY and no
wait state, also in the first cycle after a fabric reset.
You can therefore make the block the only slave on its bus and tie
``ahb_hready`` to ``ahb_hreadyout``. ``irq`` is a level from a flop.

**Sample port.** Both streams share the port, interleaved, each at
122.88 Msps, so the port carries up to one beat in every ``clk_sample``
cycle. Inside the block each stream's samples leave their FIFO at least
four core cycles apart (about 8.6 on average at 122.88 Msps), and the
correlator, CORDIC and delay line are built for that spacing. Simulation
assertions at their inputs check it in RTL simulation. A backlog drains at
one sample every five core cycles (212 Msps) at the reset window, which is
slower than the port, so you must send no more than 92 beats of one stream
in any 184 consecutive ``clk_sample`` cycles. That allows each stream
122.88 Msps on average and bursts of up to 92 beats. Stream 1's symbol ends
must lie between 256 samples before and 1,270 samples after stream 0's.
Beyond that skew the slot schedule can skip one stream's symbol in every
symbol period. ``s_smp_tready`` falls only while the sample or core domain
is in reset or a FIFO is being flushed. A beat offered while it is low is
not taken, so hold the beat. A beat taken while its stream's FIFO is full
is dropped and sets the stream's OVERFLOW bit.

**Record port.** The block is an AXI4-Stream master that never withdraws a
beat. Each record is two beats. You may hold ``m_rec_tready`` low, and the
block keeps four records in its FIFO. A record that finds the FIFO full is
dropped whole, counted in ``REC_DROPPED`` and signalled by ``REC_DROP`` in
``IRQ_STATUS``. With both streams locked, one symbol period (about
35.7 us) brings two records, so ``m_rec_tready`` held low for more than two
symbol periods loses records.

Scan
----

The block has full scan with 20 chains, each inside one clock domain and
without lockup latches. You shift at 100 MHz on all three clock ports with
``scan_en`` and ``test_mode`` at 1, and tie both to 0 in mission mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain (runs 14 and 15)
   * - ``scan_in[0]`` to ``scan_in[16]``
     - ``clk_core``
     - 766 in chain 16, 765 in the others
   * - ``scan_in[17]``
     - ``clk_fabric``
     - 430
   * - ``scan_in[18]``, ``scan_in[19]``
     - ``clk_sample``
     - 539 each

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The clock gates are
ICG cells whose test enable is ``scan_en``, so every gated flop is clocked
during shift. In capture (``scan_en`` at 0) the gates follow their
functional enables. ``test_mode`` is read by no logic. Shift timing is in
``iqa_shift.sdc``, where every clock has a 10 ns period, 300 ps of setup
uncertainty and 4 ns budgets at every port.

Supply and static drop
----------------------

The block has one supply, VDD at 0.7 V typical, with VSS as ground. The
sign-off ``ir`` check of run 17 measured a static drop of 1.86% on VDD
(13.0 mV) and 2.34% on VSS (16.4 mV) inside the block at the workload's
134.2 mW at TT,
against the specification's 3% per rail. If the 3% is to hold from your
supply to the block's cells, your grid may drop at most 8.0 mV on VDD and
4.6 mV on VSS up to the block's M7 straps while the block draws about
192 mA.

Views
-----

``make views`` builds every view into ``build/iqa/views`` from the final
database that sign-off reads (``eco/6_final.odb`` and ``eco/6_final.gds``).
The abstract and the three Liberty files are also committed under
``views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``iqa.gds``
     - the routed, filled layout, nothing above M7. It is the very file that
       ``make check-layers`` reads.
   * - ``iqa.lef``
     - the abstract: pins, the supply straps, obstructions over the L
       (``flow/views_lef.py`` on the flow's ``write_abstract_lef``)
   * - ``iqa_ss.lib``, ``iqa_tt.lib``, ``iqa_ff.lib``
     - timing models for SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), mission mode, each from an OpenROAD session of its own
       (``flow/views_model.tcl`` with ``write_timing_model``, then
       ``flow/views_lib.py``)
   * - ``iqa.v``
     - the final netlist with VDD and VSS connected on every instance, the
       tap cells and the decap cells that fill the rows included, for chip
       LVS (``flow/views_layout.tcl``)
   * - ``iqa_ss.spef``, ``iqa_tt.spef``, ``iqa_ff.spef``
     - parasitics of each corner. The kit has a single set of extraction
       rules, so all three hold the flow's one extraction.
   * - ``iqa_func.sdc``, ``iqa_shift.sdc``
     - the sign-off constraints of each mode, resolved on the layout at SS
       (``flow/views_mode.tcl``), for timing the block flat in your chip

Each model contains setup and hold at every data input against its clock,
clock-to-output at every output against its clock as a table over the
output load, the clock insertion delay of each clock pin, pin capacitances,
transition limits at every pin that reaches a cell (all but the three
unread inputs below), capacitance limits at the outputs, the area
of the L and the leakage at that corner. VDD and VSS are supply pins. The
models were written from the sign-off constraints without a driving cell on
the clock ports, so the clock insertion starts at the clock pin.

The kit ships TT libraries for every cell class, so each corner uses its
own cell libraries. The SRAMs have only a typical view (see Known limits).

Time the models with propagated clocks and with the three clocks in
asynchronous groups. With an ideal clock, OpenSTA took the model's clock
tree delay out of its clock-to-output delays in the wrapper check. The
model's clock pins carry that delay as ``min_clock_tree_path`` and
``max_clock_tree_path``, which a clock tree tool can use to balance the
block against your flops.

The abstract and the models are checked by their own targets.
``make views-doc`` writes the pin table and the arrival table of this guide
from the views.

.. list-table::
   :header-rows: 1

   * - Target
     - What it holds the view to
   * - ``check-views-lef``
     - a cell in the notch and wires across it on M1 to M7 meet no
       obstruction, pin or supply shape, the L is obstructed on every layer,
       each pin is on its side and the supplies are on M7; its negative run
       on the box-shaped stock abstract must fail
   * - ``check-views-gds``
     - no shape of the layout inside the notch, the die outline aside; it
       passes on the GDS of runs 15, 16 and 17 (run 14's held the notch's
       placement blockage on layer 26/0, which the stack script now keeps
       out)
   * - ``check-views-timing``
     - every arc of each model within 0.5 ps or 0.1% of the flat block's
       timing at its ports in the same corner (clock-to-output without an
       outside load), and the models read through OpenSTA in a wrapper
       design that meets the budgets above with the 10 fF loads and 5%
       derates; its
       negative run on a model with one setup arc moved by 50 ps must fail

The stack script makes the M7 platform from an installed ASAP7, by
default the OpenROAD-flow-scripts copy in ``$FLOW_HOME/platforms/asap7``
(``make stack`` runs it)::

   python3 flow/stack.py --source $FLOW_HOME/platforms/asap7 --out build/platform/asap7_m7

It removes M8, M9, V7, V8, V9 and the pad layer with everything that names
them. Your technology LEF must stop at M7 in the same way over the block,
or obstruct M8 and above there yourself.

Release 1.1
-----------

Release 1.1, the prefix-decision ECO, is built on release 1.0's final
database (runs 24 and 26), and its abstract and timing models are in
``views/1.1``. Sign-off passes on it with --release (run 26). Its ports,
pins, outline and pin order are release 1.0's, and its sign-off
configuration holds them frozen.
What changes for you is the loop's behaviour, which shows in the records
and the status registers:

- LONG in a record's first beat comes from the flat-top test of the
  correlation 48 samples after the predicted end, not from the count of
  passing samples. COUNT still reports that count.
- ERR reports the measured timing error also when the loop did not apply
  it: a short hit more than 14 samples off clears lock and leaves the next
  end where it was predicted.
- LONG_MIN bounds acquisition only, and acquisition takes no run shorter
  than 64 samples.
- LOCK_COUNT counts settled short hits within 8 samples, so lock comes at
  the second short hit of a tracking period at the earliest, one symbol or
  more later than in release 1.0.

It also carries three mends of release 1.0's RTL, which change the
timing at the ports:

- A core reset takes effect only once the sample port has closed, at
  most 6 ``clk_core`` and 4 ``clk_sample`` cycles (21.9 ns) after
  ``rst_core_n`` is first sampled low, and it needs ``clk_sample``
  running to do so. When the sample and fabric resets are asserted with
  it, as at power-up, it takes effect at most 28 ``clk_core`` cycles
  (26.4 ns) after all three are first sampled low. ``STATUS.CORE_READY`` reads 0 within 2 ``clk_core``
  and 3 ``clk_fabric`` cycles, before the reset takes effect.
- Each stream's record drops, lock gains and losses, ECC events and
  overflows each reach ``IRQ_STATUS``, also when two come closer than a
  fabric cycle.
- The transform is right when the RTL is built at NUM_CMUL = 3.

No register, field or reset value is added, and the values of the rule
are fixed in the design. The interface specification in the ECO's copy
(``eco/rtl.patch`` and ``eco/fixes_doc.patch``) gives the changed field
descriptions, the reset timing edge by edge and the latencies.

Known limits
------------

* The block is not signed off. Run 18's database passed the block's
  sign-off (SIGNOFF PASS with the release bars, setup +26.2 ps at SS,
  hold +3.7 ps at FF), and run 19's whole sign-off runs of the same
  database passed too. A clean build of the same commit on another
  machine, twice as slow, failed the RTL comparison alone, and runs 19
  and 20 reproduced that failure with every sign-off job at half speed.
  The comparison's search ends after 30 minutes of wall time, a limit of
  the sign-off command that is listed with a reason starting with 'tool:',
  and the RTL-to-netlist proofs of ``make check-rtl-equiv`` and sign-off's
  ``equiv`` stand in. clk_core's clock tree misses the plan's skew target
  (102.1 ps at SS against 65 ps), and four detection runs miss the prefix
  length on one symbol, each listed in ``tb/pending``.
* The SRAMs have typical timing views only. The block's sign-off applies a
  10% derate on them at every corner in their stead. No port path passes
  through an SRAM, because every SRAM input comes from a register and every
  read goes into one.
* ``write_timing_model`` sets the derates aside, so the models hold the
  block's timing without the 5% OCV derate of its own sign-off. Apply your
  own derates to the model's clock-to-output arcs as to any cell. The
  setup and hold times of the inputs carry no derate.
* The models hold the latest clock-to-output delay only. Hold at the
  block's outputs rests on the block's own sign-off (outputs may change from
  the mean clock arrival), not on the models.
* The models are for mission mode. Time scan shift flat with the netlist,
  the SPEF and ``iqa_shift.sdc``.
* Four inputs have no arc in the models. ``s_smp_tuser[1]``,
  ``ahb_htrans[0]`` and ``test_mode`` are read by no logic, and ``scan_en``
  is held at 0 in mission mode.
* The mode constraints were resolved at SS, with the reference registers
  that the mean clock arrival picked there. Sign-off resolves them afresh
  at each corner.
* In the OpenROAD sessions that read the flow's SPEF, ``set_load`` on an
  output port did not move its arrival (0, 10 and 30 fF on
  ``ahb_hrdata[0]`` at SS all gave 334.9 ps). The models add your load
  through their tables (360.4 ps there with 10 fF), so time the outputs
  with the models or with a load your tool is seen to apply.
