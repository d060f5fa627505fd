R1: release 1.0 from a clean checkout
=====================================

A fresh clone of commit b449d99, with an empty build folder, built both levels from synthesis through the ECO
stage to GDS and signed them off with ``make signoff THREADS=8`` (47 minutes): the partition flow, its views, the
top flow, ``signoff run`` on each level, the project's 13 own checks and the hand-off. ``signoff run --release``
followed on each level in the same clone. The figures equal those of runs P13 and T9, which the record check
confirms (17 of 17 figures at each level).

Excerpt of ``make signoff``::

  eco: no violation on the sign-off parasitics, so the stage changed nothing
  SIGNOFF PASS column_partition: 30 passed; not applicable: frozen, rebuilt, levels, goals
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners: worst hold 0.004 ns
    (func fast clk_core), worst setup 1.734 ns (func slow clk_core)
  checks: PASS 13 checks
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  north_pins: PASS 544 pins in the specification's order, build/handoff/north_pins.csv

Release runs::

  signoff run --release -j 6 signoff/column_partition.toml --out build/release/column_partition
  SIGNOFF PASS column_partition: 30 passed; not applicable: frozen, rebuilt, levels, goals

  signoff run --release -j 12 signoff/pyrenees_tcon.toml --out build/release/pyrenees_tcon
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen

Both release runs pass with nothing open, and the main benches alone meet the coverage and mutant bars, which is
what binds at a release.
