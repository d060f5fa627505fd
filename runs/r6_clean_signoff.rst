R6: release 1.3 signed off in one clean run
============================================

A fresh clone of commit 288a0d3, with an empty build folder, ran ``make signoff THREADS=8``: both levels from
synthesis through the ECO stage, ``signoff run`` on the partition and then the top, the own checks, the reset
trees report and the hand-off. ``signoff run --release`` then ran on each level in the same clone, each with
its own output folder. Commit 288a0d3 differs from release 1.3's build commit 2e7cf96 in documents, records,
CI settings and checks only: the top's mutants item in ``signoff/pending`` under a 'tool:' reason, the
comparator mutant check that stands in for that one proof, its planted fault, and ``make signoff`` naming a
level that ends SIGNOFF OPEN.

The final DEFs of both levels equal the candidate's (run X2) and R5's byte for byte. The flow built both levels
in 7 minutes; ``eco`` spaced nets in two rounds at the partition and one at the top, and found nothing more,
as in R5.

``make signoff``
----------------

The whole target took 5,023 s and passed, with no step run again::

  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  slack        36 of 36 items passed, 357 s
  PASS  drc          3 of 3 items passed, 972 s
  PASS  mutants      2 of 2 items passed, 1342 s
  PASS  faults       9 of 9 items passed, 55 s
  PASS  record       19 of 19 items passed, 0 s

  PASS  slack        42 of 42 items passed, 119 s
  PASS  power        4 of 4 items passed, 740 s
          note: each column_partition counts with the 3.035 mW of its own run
  PASS  lvs          11 of 11 items passed, 768 s
  PASS  drc          3 of 3 items passed, 1083 s
          note: black boxes, not checked inside: column_partition (passed in .../signoff/column_partition/report.json)
  PASS  mutants      3 of 3 items passed, 1255 s
          note: nothing fails under the pending row pyrenees_tcon:mutants:all in signoff 1.6d: remove the row if
            its fault is mended
  PASS  faults       15 of 15 items passed, 1096 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen
  comparator_mutant: PASS the mutant (plane1_row[9:0] bit 3 inverted in 'plane1_row[9:0] < ROW_LIMIT') equals
    the design
  checks: PASS 21 checks
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  signoff: PASS column_partition and pyrenees_tcon, their own checks and the hand-off

The top's mutants group read 26 of 30 (3 others proved equivalent, 1 set aside), mutant 9 among the proved, so
the pending row covered nothing and gave only its note. The new planted fault, the row limit moved to 488,
was caught: ``the command exited with 2 and printed "comparator_mutant: FAIL the mutant's netlist differs from
the design's RTL"``. The figures of both runs equal those in ``runs/signoff.csv`` (record 19 of 19 each).

Own checks and reset trees
--------------------------

The 20 checks of R5 read R5's figures to the last digit: coupled setup and hold +1.743 and +0.055 ns flat and
+1.743 and +0.061 ns on the partition alone; glitch none over a bar, worst 0.176 on clock and reset nets and
0.357 on the others flat (0.347 on the partition alone); flat plain timing +1.745 and +0.068 ns; the edge
coupling bound 4.210 fF; no antenna marker on the 724 nets across the partition edges. The comparator mutant
check is the 21st. Both levels' reset trees reports equal R5's byte for byte.

The cause of the partition's 0.076 ns
-------------------------------------

R5 left open why the partition's crosstalk check on the candidate's build read a plain fast hold of 0.076 ns
where R5 read 0.071 ns. The own checks took sign-off's parasitics only where they were newer than the final DEF,
and on the candidate's build the partition's ``7_eco.def`` had been written again, with the same content, eight
minutes after its sign-off run extracted them. The checks therefore read the flow's nominal extraction there,
as their note said, and its worst hold path was another. Since commit fc9452b a finished sign-off run is matched
to the DEF by the content hash that its report keeps, and by date only while a run is going. ``make checks`` on
the candidate's build then passed 21 checks with R5's figures (partition coupled hold +0.061 ns, plain fast
hold 0.071 ns). This also accounts for the small differences between X2's own-check figures and R5's.

Release runs
------------

``signoff run --release`` ran next in the same clone, one level at a time and with nothing else on the machine,
each into a folder of its own so that ``make signoff``'s reports stayed. The own checks were run once more in
between, on commit fc9452b (below). Both levels passed with nothing open::

  signoff run signoff/column_partition.toml --release -j 6 --out build/release/column_partition
  PASS  drc          3 of 3 items passed, 503 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 1326 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels

  signoff run signoff/pyrenees_tcon.toml --release -j 6 --out build/release/pyrenees_tcon
  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 935 s
  PASS  drc          3 of 3 items passed, 1092 s
          note: black boxes, not checked inside: column_partition (passed in .../release/column_partition/report.json)
  PASS  mutants      3 of 3 items passed, 1417 s
          note: nothing fails under the pending row pyrenees_tcon:mutants:all in signoff 1.6d: remove the row if
            its fault is mended
  PASS  faults       15 of 15 items passed, 1124 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen

The partition's release took 1,359 s and the top's 2,544 s. The top's mutants read 26 of 30 again. A release of
over 10,000 cells leaves the kit's extra DRC rules out; the partition's run in ``make signoff`` had passed them.

Between the two release runs the clone was moved to commit fc9452b, which changes how the own checks choose
sign-off's parasitics (below), and ``make checks`` ran there in 661 s: PASS 21 checks, every line the same as in
``make signoff``.

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 288a0d3 passed in 656 s, and on a fresh clone of 9c821b5,
which adds this record and the checks' choice of parasitics, in 666 s. The top's mutants group passed in
both (sign-off proved mutant 9). Before that commit, the row was tried both ways on the sources: on an idle
machine the proof held and the row gave its note; with nine memory-bound loads beside the run, the proof ran
out, mutants read 25 of 30 with the item open under the row, and the run ended SIGNOFF PARTIAL with exit 0.

Not checked here
----------------

The flow's final slacks against sign-off's (the ECO stage changes both layouts after the flow's final report),
and the glitch at the typical corner.
