Run 16: a clean build with the ECO's hold changes
=================================================

Run 15 missed hold at FF by 7.2 ps on four write-data inputs of
``u_dline_1.u_bank_0``, which its ECO had left at +4.0 ps. Run 16 is a
clean ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` of commit c414c0f
into an empty ``build/`` on an idle machine, with two changes to the ECO
stage:

- A neighbour's clock net keeps its wires. Run 15's ECO routed the nets of
  every cell within 1 um of a changed cell again, leaf clock nets among
  them, after its hold repair had timed them.
- During the hold repair the SRAM clock pins carry 20 ps of hold
  uncertainty instead of the clocks' 8 ps, to cover run 15's 11.2 ps gap.

During global routing the checkout was brought to commit 0fcdfbd, which
only makes ``flow/eco.tcl`` count the SRAM clock pins against the 15 SRAMs
of the design instead of a fixed 16 (the ECO stage had not started).

Synthesis, placement and the base flow repeat run 15 exactly: 6,933 hold
buffers at the tree stage, and setup +26.4 ps at SS and hold -10.6 ps at FF
in the base flow's extracted final report.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 5
   * - floorplan and placement
     - 10
   * - clock trees and repair
     - 6
   * - global route and repair
     - 11
   * - detailed route
     - 21
   * - fill and final report
     - 6
   * - ECO
     - 3
   * - ECO routing, six tries
     - 65
   * - ECO final report and GDS
     - 6
   * - views, three at a time
     - 3
   * - sign-off (``signoff run``, 12 checks at a time)
     - 39

The make reached sign-off after 2 hours 17 minutes. Synthesis to the base
flow's final report took 59 minutes, so this machine runs about three times
as fast as it did for run 15.

The ECO
-------

With 20 ps at the SRAM clock pins, the hold repair found 682 endpoints
under its margin and inserted 774 buffers (``BUFx2``), almost all on SRAM
inputs. It stalled at ``u_dline_1.u_bank_0/u_mem/wd_in[4]`` at -0.3 ps
with the raised uncertainty, about +11.7 ps without it. The stage kept the
wires of 310 clock nets of neighbouring cells and took the wires off
11,348 nets (run 15: 2,455). The router stopped five times on pins without
access point (DRT-1231), each on a scan pin of a cell that no change
touched: ``u_fft.g_cmul[1].u_cmul.operand_re[12]`` SE and
``u_fft.u_twiddle_init.angle_step[18]`` SI, the two that stopped run 15
too, ``u_corr_1.left[1][9]``, ``u_fifo_0.memory[0][21]`` and
``u_fft.u_power.buffer_power[1][9]``. The sixth try routed with no
violation.

Sign-off
--------

::

   SIGNOFF FAIL iqa (not signed off): 26 passed; failed: electrical,
   rebuilt; open: slack; not applicable: frozen, antenna, levels, faults,
   record

- slack: hold -1.7 ps at FF in both modes, on one endpoint, from
  ``u_dline_1.u_bank_0/wdata_q[5]`` to ``wd_in[5]``. Setup is +26.5 ps at
  SS, +196.8 ps at TT and +264.2 ps at FF; hold at SS and TT is +10.3 and
  +7.8 ps.
- electrical: the slew at ``u_fifo_1.memory[5][0]`` SI is 322.8 ps at SS
  in both modes, against 320 ps.
- rebuilt: the three Liberty views list the three timing groups of
  ``rst_sample_n`` (against clk_sample, clk_fabric and clk_core) in another
  order than the committed views of run 15, and the check compares them in
  order.
- rtl passed, 2,311 seconds into the run and with 12 checks at a time, on
  the same command version (1.6d) that failed it inside runs 14 and 15. Its
  'tool:' row is removed.
- Every other group passed, DRC (224 of 1,120 windows, no violation) and
  mutants (86.7% and 75.0% by the main bench alone) among them.
- Figures: 677,445 um of wire, 17,929 um2 of cells, 134.2 mW, static drop
  2.34%.

The ECO's view against extraction
---------------------------------

The flow's own extraction of the routed ECO database reads hold exactly
as sign-off does (-1.71 ps at ``wd_in[5]``), so the gap lies in the ECO's
view. Running the ECO stage again with ``flow/eco_hold_probe.tcl`` on the
same database shows it at the end of the stage:

.. list-table::
   :header-rows: 1

   * - At FF, ps
     - ECO's view
     - Extracted after routing
   * - ``wdata_q[5]`` QN load (fF)
     - 4.61
     - 0.90
   * - ``wdata_q[5]`` clock to QN
     - 37.96
     - 27.34
   * - ``hold26070`` load (fF)
     - 9.67
     - 6.99
   * - ``hold26070`` delay
     - 29.35
     - 21.04
   * - hold slack at ``wd_in[5]``
     - +19.21
     - -1.71

The repair inserted two buffers on this path. Each splits a net whose
extracted wires, all the way to the SRAM pin, stay on the part that keeps
the net's name, while the new part has no wires at all. The stage so times
the flop and the first buffer with loads they no longer drive, and the
paths that it mends read too slow by about 20 ps: a hold view that is
optimistic exactly where the repair worked. Run 15's 11.2 ps gap, with one
buffer on that path, has the same cause. The clock nets were not the
cause. Run 17 repairs again on the extracted database after the first
pass.
