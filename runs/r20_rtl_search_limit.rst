Run 20: the RTL comparison's search limit
=========================================

Run 19 showed that sign-off's ``rtl`` check passes on release 1.0's
database at full speed and fails inside a whole run whose jobs are held to
half speed, with the same 564 registers as the clean run on the slower
machine. Run 20 finds the limit that decides it and puts the check's
failure under a row of ``tb/pending``.

Cause
-----

The comparison pairs most registers by name. For the rest (the state
registers that the written reading keeps apart, and the constant bits of
``u_cordic.rotate_z`` and ``u_rec.entries``) it searches for constant and
equal registers from the reset state, in rounds of small ABC problems.
signoff 1.6d gives that search 30 minutes of wall time. The limit is not
multiplied by ``patience``, which scales only each tool's own time-out,
and a round that waits for one of the run's job slots spends the search's
time while it waits. When the limit ends the search, its guesses are
dropped, the comparison's proof problem is built without them, and the
registers that needed them read as differing. The check then tries its
optimised reading, which cannot pair ``u_rec.entries`` and the FFT
scheduler's state, and reports the first reading's differences.

The rounds have the same problems in the same order in every run, so the
monitor of the check's folder (a listing every 30 s) shows where each run
stood. The first proof problem after the search is 2,174,443 bytes when
the search has ended by itself, and 2,050,432 bytes when the limit has
ended it:

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - First search round
     - First proof problem
     - Search
     - ``rtl``
   * - 19 W1
     - -j 12
     - 03:00:27
     - 03:16:58, 2,174,443 B
     - 16.5 min
     - pass
   * - 19 W3
     - -j 12 at half speed
     - 04:36:34
     - 05:05:10, 2,050,432 B
     - 28.6 min (cut)
     - fail, 564 registers
   * - 20 W4
     - -j 8, own checks and two other runs beside it
     - 06:29:44
     - 06:59:47, 183,426 B (the first sample after it)
     - about 30 min
     - pass
   * - 20 W5
     - -j 12 at half speed
     - 06:16:11
     - 06:45:46, 2,050,432 B
     - 29.6 min (cut)
     - see below

The first search round is seen a few seconds after the search starts, so
the times in the Search column are a little short. W4 ran while W5, a
trial routing of the ECO and two simulation jobs shared the machine (load
average about 25 on 15 cores). Its search ended by itself at about the
limit and its check passed, 62 minutes after the run started.

Fix
---

Nothing in the design or in the way sign-off runs removes the limit. A
quicker search needs fewer registers left unpaired by name, which would
change release 1.0's RTL, and fewer checks at a time made the search
longer in run 19. The limit is the command's, so ``tb/pending`` lists

::

   iqa:rtl:registers      tool: signoff 1.6d's comparison with the RTL gives up its search ...

with the evidence above, and ``make check-rtl-equiv`` (the synthesized
netlist against the RTL) and sign-off's ``equiv`` (the final netlist
against the synthesized one) stand in. From signoff 1.6 on, a row whose
reason starts with 'tool:' and under which nothing fails gives a note and
not a failure, so a run that passes ``rtl`` is not failed by the row. A
run whose search is cut reads SIGNOFF OPEN, which is not signed off, and
with ``--release`` it fails. The README says so.

Results
-------

Both runs judged release 1.0's database of run 19 with the row in place.
W4 ran at ``-j 8`` with every own check of ``flow/signoff.sh`` beside it
(all passed but check-clocks, which is listed), W5 at ``-j 12`` in a
control group of six cores, so that every job ran at half speed:

::

   W4  PASS  rtl          7 of 7 items passed, 3701 s
         note: nothing fails under the pending row iqa:rtl:registers in signoff 1.6d: remove the row if its fault is mended
       SIGNOFF PASS iqa: 30 passed; not applicable: frozen, antenna, levels, faults          (68 min)

   W5  OPEN  rtl          5 of 6 items passed, 3830 s
         fail registers: 564 of 14817 registers' next states differ from the RTL: u_fft.u_sched.waiting, u_cordic.rotate_z[2][10], ... [open: tool: ...]
       SIGNOFF OPEN iqa (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, faults   (65 min)

W5 fails on the same 564 registers as run 19's W3 and the clean run on
the slower machine. The other 29 checks pass in both runs, and their
figures equal each other's.

.. list-table::
   :header-rows: 1

   * - Run
     - Machine
     - ``rtl``
     - Verdict
   * - 18, 19 W1, 19 W2, 20 W4
     - this one, full speed or loaded
     - pass
     - SIGNOFF PASS
   * - clean run of 2d54391
     - another of this kind, every stage about twice as slow
     - fail, 564 registers
     - SIGNOFF FAIL
   * - 19 W3
     - this one, half speed
     - fail, 564 registers
     - SIGNOFF FAIL
   * - 20 W5
     - this one, half speed, with the row
     - open, 564 registers
     - SIGNOFF OPEN

Not done: the search's own time was read from the folder listing, not from
the command, which prints none. No run of the slower machine was repeated
with the row in place.
