Run 07: clock tree probes on run 05's placement
===============================================

Run 05's netlist was placed again from a clean build (RTL of commit
5526968, flow of commit 78bb293, 8 threads). Synthesis, floorplan and
placement gave the same database as run 05: 127,856 synthesized cells,
123,641 placed, 52.00% starting utilization, 20 chains, 9.9% SLVT, and the
floorplan check passed 14 of 14.

``make cts-probe`` (``flow/cts_probe.tcl``) then built the trees four ways
on that database, legalized, and reported each clk_core register clock pin's
arrival at the slow corner with placement parasitics, grouped by the cell
that heads its branch, before any timing repair.

What the tree does
------------------

The stock tree puts the 15 SRAMs and the 10 clock gates on a macro tree and
hangs the 8,455 ungated flops below it::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 25 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 8455 sinks.
   [INFO CTS-0036]  inserted 37 delay buffers

.. list-table:: clk_core arrivals before repair (ps, slow corner)
   :header-rows: 1

   * - Probe
     - SRAMs
     - Ungated flops
     - Gated flops (10 gates)
     - Skew
     - Setup WNS
     - Hold WNS
   * - stock
     - 385 to 466
     - 422 to 520
     - 401 to 457
     - 134.5
     - -231.1
     - -114.9
   * - stock, ``-balance_levels``
     - 385 to 466
     - 422 to 520
     - 401 to 457
     - 134.5
     - -231.1
     - -114.9
   * - SRAM clocks on the register tree
     - 435 to 490
     - 412 to 510
     - 386 to 438
     - 124.7
     - -235.2
     - -102.7
   * - the same, ``-balance_levels``
     - 435 to 490
     - 412 to 510
     - 386 to 438
     - 124.7
     - -235.2
     - -102.7

Level balancing changed nothing. In the third probe each SRAM's clock pin
is taken off the clock before the tree is built and joined afterwards to
the leaf net of the nearest ungated flop (``flow/sram_clock.tcl``), so the
SRAMs are clocked with the registers that read and write them. The flow
now does this in ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``.

The gated and the ungated flops are balanced to within about 30 ps on
average, so the 284 ps of skew that run 06 reported after its repair did
not come from the tree builder's balance.

The failing paths
-----------------

Before repair, only 72 endpoints besides the clock gates' enables failed
setup, the worst by 24.1 ps. The enables failed by up to 235 ps. Every one
of those paths starts at the core reset synchronizer's last stage, crosses
its buffer tree to 12,800 flops, and ends at a gate whose clock pin sits at
the root of its gated tree, about 350 ps ahead of the flops::

   255.1 ^ u_reset_core/sync_reg[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   327.7 v u_reset_core/sync_reg[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...   (six buffers and an inverter of the reset net)
  1056.0 v u_fft.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   997.4 ^ u_fft.u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   886.3   data required time
  -169.7   slack (VIOLATED)

Hold, before repair, at the fast corner:

.. list-table:: Endpoints within 20 ps of a hold miss, SRAM clocks on the register tree
   :header-rows: 1

   * - Endpoint
     - Below -50 ps
     - -50 to -20 ps
     - -20 to 0 ps
     - 0 to 20 ps
   * - SRAM inputs
     - 187
     - 438
     - 432
     - 122
   * - Scan inputs (SI)
     - 9
     - 91
     - 685
     - 7,527
   * - Data inputs
     - 72
     - 410
     - 128
     - 309

7,527 of the 11,385 endpoints that the 20 ps hold margin sent to repair
already met hold. Run 06's 13,431 hold buffers came mostly from them. The
margin is now 5 ps.

The tree stage
--------------

``make cts`` (SRAM clocks on the register tree, 5 ps hold margin, 7
threads) then repaired setup from -235.2 ps to +0.05 ps, the clock gates'
enables included, by resizing 393 cells and adding 38 buffers along the
reset net, and added 11,208 hold buffers for 3,959 endpoints.
``make timing-report DB=4_cts.odb`` with the tree's SDC::

   tns max 0.00
   wns max 0.00
   worst slack max 8.97
   worst slack min -3.21
   timing: 136671 standard cells, 12857 SLVT (9.4%)

``make check-clocks CLOCKS_DB=4_cts`` passes. It estimates clock wires with
the platform's mean resistance rather than M5's, so it reads longer trees
than the probes (463 to 694 ps on clk_core, 230 ps of skew), as it did for
run 06. The port registers of each clock lie within 9.6 ps (clk_core),
219.1 ps (clk_sample) and 39.2 ps (clk_fabric) of each other.

An alternative was built to the same stage and not kept: each clock gate
took its reset from a flop of its own beside it, loaded from the
synchronizer's second stage, and scan chains kept each gate's flops
together within every 20 um band. Its enables met timing before repair,
setup came to -0.5 ps after the setup repair, and 2,732 endpoints needed
hold repair instead of 3,959. The stage was stopped during hold repair.
Since the stock netlist met the enables through repair, the RTL stayed as
it was, and the enables' margin rests on the repair of the reset net.
