Run 06: clock trees of run 05
=============================

``make cts`` and ``make grt`` on run 05's placed database (RTL of commit
5526968, flow of commit 303b5d6) in ``build/iqa_r5``, with 8 threads.
Global routing ran with ``SKIP_INCREMENTAL_REPAIR=1`` on the command line,
to see the congestion without a second repair.

The tree
--------

The tree builder was the stock one with the clock wires' resistance taken
from M5. ``make check-clocks`` (``flow/report_clocks.tcl``, placement
parasitics) on ``4_cts.odb``::

   clocks: clk_core   max tree: 12810 sinks, insertion 407.4 to 691.0 ps, median 523.2, skew 283.7
   clocks: clk_core   max port registers: 72, insertion 530.6 to 540.3 ps, mean 538.5, skew 9.6, furthest 7.9 from the mean
   clocks: clk_sample max port registers: 1045, insertion 247.7 to 466.8 ps, mean 359.7, skew 219.1, furthest 111.9 from the mean
   clocks: clk_fabric max port registers: 209, insertion 205.5 to 244.7 ps, mean 215.9, skew 39.2, furthest 28.8 from the mean
   clocks: PASS

The port registers sit close together, but the core tree spans 284 ps
between its earliest and latest flops.

Timing after the tree
---------------------

``flow/post_cts.tcl`` read the SDC again and ran the flow's repair at both
corners. Setup repair worked on 101 of 339 failing endpoints; hold repair
inserted 13,431 buffers and stopped::

   [INFO RSZ-0094] Found 339 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 11324 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 13431 hold buffers.

``flow/report_timing.tcl`` on ``4_cts.odb`` with ``4_cts.sdc``::

   timing: design 4_cts.odb
   tns max -22005.68
   wns max -123.36
   worst slack min -178.76
   timing: 529 failing endpoints by unit
   timing: 138934 standard cells, 12941 SLVT (9.3%)

The worst setup path starts at a working-memory wrapper's ``rvalid``
register, clocked 672.6 ps after the root, and ends at the butterfly's
``x_re`` register behind the transform's clock gate, clocked at 381.1 ps.
That 291 ps of skew, not the logic, makes the miss: placed before the tree
the same path met timing. The worst hold misses are scan hops into the
working-memory wrappers, where a chain steps between the gated and the
free branches of the tree.

.. list-table:: Run 05's netlist before and after the tree (slow corner setup, fast corner hold)
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
   * - placed (run 05)
     - -1.1
     - -0.002
     - -12.2
     - 123,641
   * - clock tree and repair
     - -123.4
     - -22.0
     - -178.8
     - 138,934

Global routing
--------------

Global routing of ``4_cts.odb`` has no overflow, with the wires again on M2
and M3::

   M2             1599156        402524           25.17%             0 /  0 /  0
   M3             2081655        518048           24.89%             0 /  0 /  0
   M4             1601789        142235            8.88%             0 /  0 /  0
   M5             1775252         66113            3.72%             0 /  0 /  0
   M6             1477477        138530            9.38%             0 /  0 /  0
   M7             1474426           766            0.05%             0 /  0 /  0
   Total         10009755       1268216           12.67%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 950411 um

Detailed routing was not started, because timing after the tree is far
from met.

Next
----

The tree must balance the gated branches against the free ones. The
options are the builder's level balancing, a chain order that keeps each
chain on one branch, and delaying the wrappers' registers after the tree
with ``insert_buffer -load_pins``. Each is to be judged after the tree
before any repair, which takes about 5 minutes, not the 28 of this run.
