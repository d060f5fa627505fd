R5: release 1.3 from a clean checkout
=====================================

Two fresh clones of commit 2e7cf96, each with an empty build folder, built both levels of release 1.3 from
synthesis through the ECO stage with the thread count pinned at 8. In the first, ``make signoff THREADS=8``
signed off the partition and then the top, and ran the own checks and the reset trees report. The top failed
one group there, so its sign-off was run again in the same clone and the hand-off made after it (below). In
the second, ``signoff run --release`` ran on the partition and then on the top, side by side with the first.
Commits after 2e7cf96 change documents and run records, and the CI's job count and back.

The final DEFs of both levels in both clones equal those of the candidate (run X2) byte for byte.

A first clean run
-----------------

Two clones of commit 4ee9c1c came first. Their partition runs passed: ``make signoff`` gave SIGNOFF PASS with
the record at 19 of 19, and ``signoff run --release`` gave SIGNOFF PASS with nothing open. The top's run then
counted each partition with the 3.035 mW of the partition's own run, which it had found for the same GDS, and
read 18.867 mW against the 6.728 mW recorded from the candidate, where the partition's run had checked an earlier
stream of its GDS (record X2). Its record group would have failed, so both top runs were stopped. The top's
figure groups were then run with ``--record`` on that clean build, which changed the power row alone, and
2e7cf96 commits it.

Build
-----

The flow built both levels in 10 minutes in each clone. ``eco`` spaced 29 nets of the partition in its first
round and 2 in its second, and found nothing in its third, as on the candidate.

``make signoff``
----------------

Excerpt of the first clone's run::

  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  slack        42 of 42 items passed, 165 s
  PASS  power        4 of 4 items passed, 796 s
          note: each column_partition counts with the 3.035 mW of its own run
  PASS  lvs          11 of 11 items passed, 810 s
  PASS  drc          3 of 3 items passed, 1166 s
  FAIL  mutants      2 of 3 items passed, 1334 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
          note: survivor 9 (all): rtl/top/row_scheduler.sv:201: u_scheduler.plane1_row[3] inverted in
            'plane1_row[9:0] < ROW_LIMIT', in the logic of u_scheduler.plane1_ok
  PASS  faults       14 of 14 items passed, 1268 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL pyrenees_tcon (not signed off): 32 passed; failed: mutants; not applicable: frozen
  checks: PASS 20 checks
  signoff: a level failed sign-off, so no hand-off is made

Mutant 9 changes no output: with ``ROW_LIMIT`` at 480, inverting bit 3 never moves a row across the limit. The
candidate's run and the release runs prove it so. Sign-off's proof reads the whole design and spends about
15 to 20 s of CPU time before its SAT call of 0.01 s, under a CPU limit of 20 s: 15 s and 19.2 s alone at
two times on this machine, 21 to 26 s with six copies side by side. When it runs out, the mutant counts as a
survivor. The other four survivors (2, 4, 17 and 28) change no port either (specification,
section Verification), so the top's score is 26 of 30 or 25 of 30 by the time that one proof gets.

The top's sign-off was run again in the same clone, alone on the machine and three jobs at a time::

  signoff run signoff/pyrenees_tcon.toml -j 3
  PASS  drc          3 of 3 items passed, 1533 s
  PASS  mutants      3 of 3 items passed, 2304 s
  PASS  faults       14 of 14 items passed, 1222 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen

``make handoff`` then made the hand-off from these runs, and each level's views read back within 0.02 ns of
sign-off's slacks (``read_back: PASS 12 slacks within 0.02 ns of sign-off's``, the largest difference 1.8 ps on
the partition's shift setup).

Own checks and reset trees
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - X2 (candidate)
     - R5
   * - coupled setup and hold, flat
     - +1.749 ns, +0.055 ns
     - +1.743 ns, +0.055 ns
   * - coupled setup and hold, partition alone
     - +1.749 ns, +0.075 ns
     - +1.743 ns, +0.061 ns
   * - glitch, flat, worst clock/reset and other, nets over
     - 0.189, 0.357, none
     - 0.176, 0.357, none
   * - flat plain timing, setup and hold
     - +1.750 ns, +0.068 ns
     - +1.745 ns, +0.068 ns
   * - edge coupling bound
     - 4.210 fF
     - 4.210 fF
   * - antenna markers across the partition edges
     - 0 on 724 nets
     - 0 on 724 nets

The layouts and sign-off's parasitics of both runs are the same (the SPEF files differ in their header only),
but the partition's check on the candidate read a plain fast hold of 0.076 ns where R5 reads 0.071 ns and
sign-off 0.072 ns. Run again on the candidate's build, the check still reads 0.076 ns. The cause was not found,
and R5's figures, which agree with sign-off's, are the ones given in the README. (Record R6 later found the cause:
the checks matched sign-off's parasitics to the layout by date, and the candidate's partition DEF had been
written again after its sign-off run.)

The reset trees report equals the candidate's: at the slow corner ``scan_en`` 1,226 ends at 1.483 to 2.110 ns
through 6 to 8 buffers, ``rst_core_n`` 11 ends at 1.467 to 1.728 ns through 5 to 6, ``scan_mode`` 13 ends at
1.124 to 1.991 ns through 4 to 7. At the fast corner ``rst_core_n`` reads +9.127 ns against its 10 ns bound,
with no hold or removal check.

Release runs
------------

In the second clone, ``signoff run --release`` on the partition passed. A release of over 10,000 cells leaves out
the kit's extra DRC rules, which the partition's run in ``make signoff`` had passed::

  signoff run signoff/column_partition.toml --release -j 6
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  drc          3 of 3 items passed, 608 s
  PASS  mutants      2 of 2 items passed, 1434 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels

The top's first release run passed every group but ``rebuilt``, mutants included (26 of 30), because the
views that ``rebuilt`` compares with the committed ones (the north pin table, the spare cell table and the
receiver's views) are written by ``make signoff`` before the top's run, and this clone had only built the
layouts::

  ERROR rebuilt      0 of 1 items passed, 0 s
          error run: rebuilt.built: there is no file build/handoff/north_pins.csv
  SIGNOFF FAIL pyrenees_tcon (not signed off): 32 passed; failed: rebuilt; not applicable: frozen

With ``make signoff-tables`` run first, the top's release run gave::

  signoff run signoff/pyrenees_tcon.toml --release -j 4
  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 822 s
  PASS  drc          3 of 3 items passed, 1296 s
          note: black boxes, not checked inside: column_partition (passed in .../signoff/column_partition/report.json)
  PASS  mutants      3 of 3 items passed, 1975 s
  PASS  faults       14 of 14 items passed, 1188 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen

Nothing stands in ``signoff/pending``, so both release runs had nothing open. The figures of every run above
equal those in ``runs/signoff.csv``.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 4ee9c1c passed in 774 s, and on 3e2b6e3, whose CI ran the
top's sign-off step two jobs at a time, in 1,551 s. On 2eccd27, the same, it failed at the top's mutants with
25 of 30 on an idle machine, mutant 9's proof again out of CPU time, so the CI's job count went back to six.

Not checked here
----------------

The flow's final slacks against sign-off's (the ECO stage changes both layouts after the flow's final report),
and the glitch at the typical corner.
