Run 11: synthesis that keeps the RTL's register names
======================================================

Sign-off's RTL comparison failed on 2,346 of 14,233 registers in runs 08
and 09, although gate-level simulation and the equivalence check against the
synthesized netlist passed. The comparison pairs registers by name, and
three steps of synthesis took the names away:

- Small arrays (the delay line's load words, the FIFO memories, the record
  entries) are inferred as memories, widened, and mapped to flops under the
  first word's name, so ``u_dline_0.load_left[0]`` held all 33 bits of three
  11-bit words while the check looks for ``load_left[2][9]``.
- Yosys's FSM pass recoded the state registers of the bridge
  (``u_host.u_bridge.core_state`` from 3 to 5 bits, ``fabric_state`` from 2
  to 4), of the delay-line loaders and of the FFT scheduler, which left them
  and everything they decode without a partner.
- ``memory_dff`` moved the registers behind the arrays' reads into the read
  ports, where they came out as numbered flops.

Unmatched registers leave the cones that they feed free, which is why most
of the failures were reported as differing or undecided rather than as
unmatched.

Fix
---

``flow/synth_canonicalize.tcl`` (ORFS's ``SYNTH_CANONICALIZE_TCL`` hook)
maps the arrays to flops word by word before synthesis can widen them,
without ``memory_dff``, and ``SYNTH_ARGS`` gains ``-nofsm``. The RTL is
unchanged (commit 6c78e26).

Each trial was a synthesis of the frozen RTL and
``signoff run signoff/iqa.toml --only rtl`` on the synthesized netlist
(copied as the final database of a scratch flow variant). Counts are from
each run's ``rtl/points.txt``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers failing
     - Differ
     - Undecided
     - Unmatched
     - Cells
     - Cell area (um2)
   * - synthesis of runs 08 and 09
     - 2,346 of 14,233
     - 574
     - 1,027
     - 1,772
     - 127,856
     - 16,038.1
   * - ``-nofsm`` alone
     - 2,002 of 14,253
     - 525
     - 923
     - 1,477
     - 127,299
     - 15,976.5
   * - arrays mapped early, with ``memory_dff``
     - 844 of 14,529
     - 51
     - 1,099
     - 793
     - 126,929
     - 15,951.0
   * - arrays mapped early, without ``memory_dff``
     - 881 of 14,554
     - 51
     - 1,160
     - 830
     - 127,155
     - 15,989.7
   * - early mapping with ``memory_dff``, and ``-nofsm``
     - 28 of 14,661
     - 0
     - 1,137
     - 28
     - 127,137
     - 15,972.3
   * - early mapping without ``memory_dff``, and ``-nofsm`` (adopted)
     - none
     - 0
     - 11
     - 0
     - 126,970
     - 15,946.9

Cell area is the synthesis report's total less the 15 SRAMs (29,066.8 um2
of Liberty area). The adopted synthesis passes every item of the check::

   registers pass 14650 of 14661 registers' next states proved equal to the RTL
   clocks    pass 14435 of 14435 registers' clocks and edges proved equal to the RTL
   resets    pass 14435 of 14435 registers' resets and sets proved equal to the RTL
   macros    pass 1249 of 1249 macro inputs proved equal to the RTL
   random    pass 0 differences from the RTL in 64 random runs of 20000 cycles

The 11 undecided registers (``u_dline_0.load_double[1]``,
``prefetch_double[0..2]``, two bits each of the twiddle table's write data
and of ``u_twiddle_init.even_entry``) rest on the random runs. The 163
registers that the RTL has and the netlist lacks are constant or unread
bits that synthesis removes (``u_fft.prior_re`` and ``prior_im``,
``u_fft.held[2]``, the low bits of the correlators' sums), and none of them
fails. The only failing item of that run was the pending row ``iqa:rtl``,
which sign-off asks to remove once nothing fails under it; it stays until a
routed netlist from this synthesis passes.

The synthesized netlist has 886 cells, 49 flops and 91 um2 (0.6%) less than
before. ``flow/floorplan.py`` gives the same die (391.608 x 279.72 um) at
51.90% starting utilization. Every name in the SDC, the scan scripts and the
``[[crossing]]`` entries still matches; ``u_host.u_bridge.request_command``
now has 2 bits in place of 3.

Gate-level simulation (``--only gatesim,size``) on the same synthesized
netlist passed 24 of 24 items, and size 2 of 2.

A clean checkout of commit 6c78e26 was built with ``make signoff`` and had
reached detailed routing when this record was written. Global routing had
no overflow (13.17% of the resources used), and its repair left setup at
-0.14 ps on one endpoint with global-route parasitics, where run 08's
database read -12.2 ps on two::

       final |       1 |     456 |      119 |      0 |     8 |    +0.0% |   -0.144 |    -4029.1 |       -0.1 |      1 | u_corr_0.second_sum\[17\]$_DFF_P_/D

Earlier in that build, after clock-tree synthesis, the flow's repair left
setup at +0.03 ps with placement parasitics (run 08: +0.05 ps), from 273 failing endpoints before repair
(329), with 10,948 hold buffers (11,208)::

   [INFO RSZ-0094] Found 273 endpoints with setup violations.
       final |       7 |     493 |      119 |      0 |     5 |    +0.0% |    0.029 |    -4035.2 |        0.0 |      0 | u_corr_1.first_sum\[26\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 10948 hold buffers.

The CI's flow checks ran on that build's placed database and passed:
``check-gpl`` (18 of 18), ``signoff run --early`` (lock, placement,
exceptions, constrained and SDC in both modes) and the floorplan check of
the legalized placement (14 of 14, 51.90% starting utilization, 20 chains
of at most 750 flops, 9.6% SLVT of 123,121 cells).

Not yet known
-------------

Timing of this netlist after routing, and scan, crossings, equivalence and
the RTL comparison on its layout, have not been judged.
