R2: release 1.1 from a clean checkout
=====================================

A fresh clone of commit 1fad80b, with an empty build folder, built both levels from synthesis through the ECO stage
to GDS and signed them off with ``make signoff THREADS=8`` (61 minutes): the partition flow, its views, the top
flow, ``signoff run`` on each level, the project's 14 own checks and the hand-off. ``signoff run --release``
followed on each level in the same clone, the partition's while the top's sign-off ran. The figures equal those of
runs P14 and T10, which the record check confirms (19 of 19 figures at each level), and the flow's own slacks of
both levels are those of the candidate to the last digit.

Excerpt of ``make signoff``::

  eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing
  eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing
  PASS  faults       9 of 9 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  mutants      3 of 3 items passed
  PASS  faults       11 of 11 items passed
  PASS  record       19 of 19 items passed
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners, hold bar 0.05 ns: worst hold
    0.082 ns (func fast clk_core), worst setup 1.623 ns (func slow clk_core)
  antenna_edge: PASS 0 markers, 723 nets across the column_partition edges, 0 gates on them listed as standing and
    none over 220
  checks: PASS 14 checks
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  north_pins: PASS 544 pins in the specification's order, build/handoff/north_pins.csv
  spare_cells: column_partition: 126 cells in 9 clusters
  spare_cells: pyrenees_tcon: 126 cells in 9 clusters

In the top's ``mutants/mutants.csv`` mutant 9 is ``equivalent``: sign-off proved it and drew a replacement, under
the load of eight jobs and of the partition's release run beside it. The survivors are 2, 4, 17, 28 and control
mutant 98, and the top catches 26 of 30 and 19 of 20. The fault ``edge_diode_removed`` made the antenna check
fail, and the fault ``spare_register_on_no_chain`` the scan check. The hand-off read back all 24 slacks within 1.4
ps of sign-off's.

Release runs::

  signoff run --release -j 5 signoff/column_partition.toml --out build/release/column_partition
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels

  signoff run --release -j 6 signoff/pyrenees_tcon.toml --out build/release/pyrenees_tcon
  PASS  mutants      3 of 3 items passed
  PASS  faults       11 of 11 items passed
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen

Both release runs pass with nothing open. In the top's release run mutant 9 is proved again, and the partition
is read as a black box on the strength of its own release run.

CI (``.ci/run`` with an empty HOME on another fresh clone of 1fad80b) passed in 527 s.

Not run
-------

The flow's slacks against sign-off's were compared on the candidate (runs P14 and T10) and equal here; their
port paths and the top's reset chain stay outside 20 ps. Nothing else was left out.
