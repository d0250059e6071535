Run 19: the RTL comparison inside whole sign-off runs
=====================================================

A clean ``make signoff`` of release 1.0 (commit 2d54391) on another machine
of this kind failed sign-off's ``rtl`` check, where run 18 had passed it on
the same database::

   FAIL  rtl          5 of 6 items passed, 3771 s
           fail registers: 564 of 14817 registers' next states differ from the RTL: u_fft.u_sched.waiting, u_cordic.rotate_z[2][10], ...
           note: 341 registers of the RTL have no partner: u_rec.entries[503], u_rec.entries[501], ...
   SIGNOFF FAIL iqa (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

That run's check moved from its reading of the RTL as written to its
optimised reading about 44 minutes after the first one started, as runs
14 and 15 did. Every stage of that run took about twice run 18's time.
Run 19 rebuilt the same database on this machine and timed the check
alone and inside whole runs, to find what the check's time depends on.

The build
---------

``make eco NUM_CORES=12`` and ``make views`` from a checkout whose RTL,
constraints and flow equal commit 2d54391's, into an empty ``build/``, from
23:49 to 02:50 (3 hours 1 minute). Three cores of other work ran beside it.
Sign-off's record and ``rebuilt`` checks pass on it (below), so its
figures and views are run 17's. Its routing picture equals run 18's pixel
for pixel (``compare -metric AE`` reads 0):

.. image:: img/r18_routing.png
   :width: 700

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 6
   * - floorplan to detailed placement
     - 11
   * - clock trees
     - 6
   * - global routing
     - 12
   * - detailed routing
     - 24
   * - fill, final report (no GDS for the base variant)
     - 10
   * - ECO pass 1, six router tries (the five DRT-1231 pins of run 18)
     - 78
   * - ECO pass 2, two router tries, report and GDS
     - 31
   * - views
     - 3

The check alone
---------------

The check runs in the command's own process. Its first step is a Yosys
reading of the RTL as written (``rtl/read_slang-written``), which took 22 s.
The comparison that follows is the command's own work, with short ABC runs
and 64 random runs of 20,000 cycles at the end. To see whether a slow
machine alone makes it give up, it was run with ``--only rtl -j 1`` in a
Linux control group that allowed it a fixed share of one core, at patience
8 (the configuration's) and 32:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Core share
     - Patience
     - Wall time
     - CPU time
     - Peak memory
     - Verdict
   * - synthesized (``1_synth.odb``)
     - whole machine, 3 checks' worth of cores
     - 8
     - 7 min 26 s
     - 429 s
     - 2.8 GB
     - PASS, 45,651 compare points, 6 on random cycles
   * - synthesized
     - 1/8 core
     - 8 and 32
     - 68 min 43 s and 69 min 2 s
     - 481 s and 486 s
     - 2.8 GB
     - PASS, the same points
   * - final (``eco/6_final.odb``)
     - 1/3 core
     - 8 and 32
     - 24 min 54 s, both
     - 475 s and 474 s
     - 2.8 GB
     - PASS, the same points

So the comparison needs about 8 minutes of one core on the final
netlist, and slowing it by eight times made it neither give up nor take
another reading, at either patience. The two patience values gave the same
run to the second.

The check inside whole runs
---------------------------

Inside a whole run the check shares the command's job slots with every
other check. Each ABC run of the comparison waits for a free slot behind
the DRC windows, the gate-level and mutant simulations and the timing
sessions already queued, and the command's process itself then sits idle:
in run W1 it used 139 s of CPU from 03:02:57 to 03:16:58 while the machine's
load stood at 15. The check's files show the waits (``abc.log.cmd`` is
written when the step is queued, ``abc.log`` when it ends)::

   W1  abc.log.cmd 02:56:47   abc.log 03:09:32    (a 1 s ABC step, -C 100)
   W2  abc.log.cmd 03:36:38   abc.log 03:51:02    (the same step)

.. list-table::
   :header-rows: 1

   * - Run
     - Checks at a time
     - Beside it
     - Written reading's comparison
     - rtl
     - Verdict
   * - W1
     - 12
     - nothing of the flow
     - 02:54:22 to 03:21:02, 27 min
     - PASS at 1,806 s
     - SIGNOFF PASS, 30 passed, in 33 min 24 s
   * - W2
     - 6
     - every own check of ``flow/signoff.sh``, one after another
     - 03:31:46 to 04:21:14, 49 min
     - PASS at 3,077 s
     - SIGNOFF PASS, 30 passed, in 63 min
   * - W3
     - 12, in a control group of 6 cores (every job at half speed)
     - nothing of the flow
     - 04:27:08 to 05:11:44, then the optimised reading (``rtl/read_slang-optimised``)
     - FAIL at 4,136 s, 564 registers
     - SIGNOFF FAIL, 29 passed, failed: rtl, in 70 min

W3 stands for the machine that failed: the same run at 12 checks at a
time, with every job held to half speed by a control group of 6 cores.
Its check left the reading as written 44.6 minutes after that reading
ended and took the optimised reading, as the failing runs did after about
44 minutes. So the failure is reproduced here, and it follows the
machine's speed. The length of the written comparison alone does not
decide it: W2's ran 49 minutes and passed. What differs is the check's
own rounds. Each round queues one ABC run, and the problem left to the
last rounds grows as the machine slows. W1 reached its final proof
(``abc.aig`` of 183,426 bytes, at ``-C 3000``) after about 20 short
rounds, and W2 reached the same proof at 04:16:54. W3's rounds at 05:06 still held 249,610 bytes at
``-C 100``, and five minutes later the check gave the written reading up.
Patience 32 did not move this point in run 15, and the command's output
does not say why it gives up.

W3's verdict repeats the failing clean run's to the register::

   FAIL  rtl          5 of 6 items passed, 4136 s
           fail registers: 564 of 14817 registers' next states differ from the RTL: u_fft.u_sched.waiting, u_cordic.rotate_z[2][10], ...
   SIGNOFF FAIL iqa (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

A row in ``tb/pending`` with a reason starting with 'tool:' was not
added. The command fails a row under which nothing fails, and at full
speed on this machine ``rtl`` passes, so such a row would fail every run
like W1 and W2.

The RTL is not what takes the time: its reading as written takes 22 s
and the comparison 8 minutes of one core, and the registers that the
failing run names (``u_rec.entries``, ``u_fft.u_sched.waiting``,
``u_cordic.rotate_z``) are those that the optimised reading merges,
narrows or recodes. ``u_rec.entries`` holds 4 records of 128 bits, of
which the optimised reading drops the bits that ``RECORD_FIELDS`` clears.

Own checks
----------

The own checks ran beside W2 from 03:29:56 to 03:55:37 and all pass but
check-clocks, which is listed: check-rtl-equiv and its negative, scan (20
chains, the longest 766), layers, floorplan-final (8.1% SLVT of 131,792
cells), loop latency and four-state reset with their negatives, detection
(the four listed misses) and its negative, and the views' checks with
their negatives (658 arcs a corner, the largest difference under 0.01 ps).
check-clocks reads run 17's figures again::

   clocks: FAIL clk_core skew 102.1 ps on a setup path is over the target of 65.0 ps
   clocks: FAIL clk_core skew 81.3 ps on a setup path is over the target of 65.0 ps

What this run does not show
---------------------------

- Why the check gives up its written reading on a slow machine. W3
  reproduces it, but the command's output names no limit.
- A fix. Nothing in the design, its configuration or the way sign-off
  runs was changed, so a run on a machine twice as slow fails ``rtl``
  again. Fewer checks at a time made the written comparison longer (W2:
  49 minutes at 6, against 27 at 12), so that is no fix either.
- W1 to W3 ran with ``-v`` and their own output folders, not from
  ``make signoff``, and none of them wrote the record.
