R3: release 1.1 from a clean checkout, with the final extraction
==================================================================

A fresh clone of commit ed46c32, with an empty build folder, built both levels from synthesis through the ECO stage
to GDS and signed them off with ``make signoff THREADS=8`` (52 minutes): the partition flow with its final
extraction and figures, its views, the top flow with the same, ``signoff run`` on each level, the project's 14 own
checks and the hand-off. ``signoff run --release`` followed on each level in the same clone, the partition's while
the top's sign-off ran and the top's while the checks ran.

Every figure of both sign-off reports equals run R2's but the bench's simulation time (22.6 and 29.8 s), and the
hand-off's files equal R2's but the date in the SPEF headers. The layouts are thus those of release 1.1 as built in
R2; what changed is the flow's final extraction and figures (record H2).

Excerpt of ``make signoff``::

  final_timing: func fast setup 2.7850 hold 0.0822 outputs setup 2.7850 hold 0.1614
  final_timing: func slow setup 1.6235 hold 0.2867 outputs setup 2.2475 hold 0.4988
  final_timing: shift fast setup 18.3851 hold 0.0822 outputs setup 18.3851 hold 0.1614
  final_timing: shift slow setup 17.8475 hold 0.2867 outputs setup 17.8475 hold 0.4988
  eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing
  final_timing: func fast setup 4.1865 hold 0.0908 outputs setup 4.1865 hold 0.1461
  final_timing: func slow setup 2.3793 hold 0.2835 outputs setup 3.3349 hold 0.4659
  final_timing: shift fast setup 18.4976 hold 0.0908 outputs setup 19.8910 hold 0.1461
  final_timing: shift slow setup 14.8192 hold 0.3110 outputs setup 18.4338 hold 0.4661
  eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing
  PASS  mutants      2 of 2 items passed, 850 s
  PASS  faults       9 of 9 items passed, 22 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  mutants      3 of 3 items passed, 890 s
  PASS  faults       11 of 11 items passed, 759 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners, hold bar 0.05 ns: worst hold
    0.082 ns (func fast clk_core), worst setup 1.623 ns (func slow clk_core)
  antenna_edge: PASS 0 markers, 723 nets across the column_partition edges, 0 gates on them listed as standing and
    none over 220
  checks: PASS 14 checks
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  read_back: PASS 12 slacks within 0.02 ns of sign-off's

The flow's final figures against sign-off's (ns; sign-off's from ``report.json``):

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - partition, func, slow
     - +1.6235
     - +1.6239
     - +0.2867
     - +0.2872
   * - partition, func, fast
     - +2.7850
     - +2.7852
     - +0.0822
     - +0.0819
   * - partition, shift, slow
     - +17.8475
     - +17.8482
     - +0.2867
     - +0.2872
   * - partition, shift, fast
     - +18.3851
     - +18.3852
     - +0.0822
     - +0.0819
   * - top, func, slow
     - +2.3793
     - +2.3821
     - +0.2835
     - +0.2695
   * - top, func, fast
     - +4.1865
     - +4.1863
     - +0.0908
     - +0.0906
   * - top, shift, slow
     - +14.8192
     - +14.8190
     - +0.3110
     - +0.3109
   * - top, shift, fast
     - +18.4976
     - +18.4974
     - +0.0908
     - +0.0906

All sixteen lie within 20 ps, fifteen within 3 ps; the top's slow hold is 14 ps apart (record H2).

In the top's ``mutants/mutants.csv`` mutant 9 is ``equivalent`` again, and the survivors are 2, 4, 17, 28 and
control mutant 98 (26 of 30, 19 of 20). The hand-off read back all 24 slacks within 1.4 ps of sign-off's.

Release runs::

  signoff run --release -j 5 signoff/column_partition.toml --out build/release/column_partition
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels

  signoff run --release -j 6 signoff/pyrenees_tcon.toml --out build/release/pyrenees_tcon
  PASS  mutants      3 of 3 items passed, 1016 s
  PASS  faults       11 of 11 items passed, 739 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen

Both release runs pass with nothing open; in the top's, mutant 9 is proved again.

CI (``.ci/run`` with an empty HOME on a fresh clone of 7f31daa, which differs from ed46c32 in records and documents
alone) passed in 453 s.

Not run
-------

Nothing was left out.
