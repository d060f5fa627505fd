R7: release 1.4 from clean checkouts
====================================

Two fresh clones of commit 76137a3, which holds release 1.4's RTL, bench, configurations and record V1, were
built side by side, each with its build folder under ``/var/cache``. Clone A ran ``make signoff THREADS=8``.
Clone B built both levels (``make signoff-build THREADS=4`` and ``make signoff-tables``) and ran
``signoff run --release`` on the partition (``-j 6``) and then on the top (``-j 6``, ``--out
build/release/pyrenees_tcon``), its top run alongside clone A's. The commits after 76137a3 change documents,
records, pictures, the tools README and the wording of the pending row's reason, none of which changes a layout
or a check.

Layouts
-------

Both clones built the final DEFs of both levels byte for byte as the candidate's: the partition's content hash
434691d4 (release 1.3's) and the top's 230381d5 (run V1).

Clone A: make signoff
---------------------

::

  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  bench        14 of 14 items passed, 400 s
    PASS  lvs          10 of 10 items passed, 677 s
    PASS  drc          3 of 3 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1360 s
    PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN pyrenees_tcon (not signed off): 32 passed; open: mutants; not applicable: frozen
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      2 of 3 items passed, 1065 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside) [open: tool: ...]
    PASS  faults       18 of 18 items passed, 856 s
    PASS  record       19 of 19 items passed, 0 s

The partition signed off, with its record of 19 figures equal to V1's. The top's run ended open on its mutants
item alone, which stands in ``signoff/pending`` (below); every other group passed, the faults 18 of 18 with the
three new ones, and its 19 recorded figures equalled V1's. The own checks passed 21 of 21 with V1's lines to the
last digit (coupled hold +0.061 ns flat and on the partition, coupled setup +1.743 ns, glitch worst 0.176 and
0.347, flat plain +1.745 and +0.072 ns, ``comparator_mutant: PASS``), both reset tree reports are byte for byte
V1's, and the correlation passed as in V1::

  checks: PASS 21 checks
  eco_correlation: PASS 16 of 16 figures within 20 ps, largest difference 1.4 ps
  signoff: a level is not signed off, so no hand-off is made
  signoff: OPEN pyrenees_tcon (items on signoff/pending failed; not signed off)
  signoff: FAIL handoff

``make signoff`` took 4,348 s and exited 2, since the top is not signed off and so no hand-off is made from it.

Clone B: release runs
---------------------

::

  signoff run signoff/column_partition.toml --release -j 6
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels    (1,423 s)
  signoff run signoff/pyrenees_tcon.toml --release -j 6 --out build/release/pyrenees_tcon
    FAIL  mutants      2 of 3 items passed, 1268 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside) [open: tool: ...]
    PASS  faults       18 of 18 items passed, 857 s
    PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL pyrenees_tcon (not signed off): 32 passed; failed: mutants; not applicable: frozen    (2,127 s)

The partition's release passed with nothing open. The top's release failed on its mutants item alone, which a
release run does not accept open.

Mutant 9
--------

Sign-off's proof of mutant 9 (the row scheduler's comparator, bit 3 of ``plane1_row`` inverted against the
limit 480, which changes no output) took the same course in both clones and in both runs of record V1 and the
local CI run. Its combinational proof reported the mutant satisfiable::

  ======== ABC command line "read_blif proof9.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &put; orpos; comb; cone -O 0; dsat -C 1000"
  SATISFIABLE    Time =     0.03 sec

and its sequential proof (``&scorr; &put; dprove``) then ran out of the 20 s CPU limit with no output. On release
1.3's RTL the combinational proof had reported the mutant unsatisfiable in 0.01 s (run R6). The mutant is then
simulated and survives, and the top reads 25 of 30 against the bar of 26. The project's
``make check-comparator-mutant`` proved the mutant equal to the design in clone A (``comparator_mutant: PASS``),
and stands in for the proof. Why sign-off's combinational proof no longer closes on the new RTL was not found;
the mutant's expression and the row scheduler are unchanged from release 1.3. The item stays open in
``signoff/pending`` under its 'tool:' reason, whose wording now says so.
