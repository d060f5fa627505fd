R8: release 1.5 from a clean checkout
=====================================

A fresh clone of commit 4430b86, with ``build`` linked to an empty folder, ran ``make signoff THREADS=8`` (113 min,
with a CI run of the same commit on six threads beside it). It built both levels from synthesis: the partition's
final DEF has the content hash 434691d4 (releases 1.3 and 1.4, run V2) and the top's 3b454de1, and the top's
``7_eco.def`` equals run V2's byte for byte.

::

  signoff run -j 8 signoff/column_partition.toml
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels

  signoff run -j 8 signoff/pyrenees_tcon.toml
  OPEN  mutants      2 of 3 items passed, 1840 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside) [open: 24 of 30 ...]
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN pyrenees_tcon (not signed off): 32 passed; open: mutants; not applicable: frozen

  checks: PASS 22 checks
  eco_correlation: PASS 16 of 16 figures within 20 ps, largest difference 1.6 ps
  signoff: a level is not signed off, so no hand-off is made
  signoff: OPEN pyrenees_tcon (items on signoff/pending failed; not signed off)
  signoff: FAIL handoff

Both levels' figures match the recorded ones (record 19 of 19 each). The top's faults group passed 21 of 21. The
top's mutants: 24 of 30 in the all draw and 19 of 20 in control; the survivors are 2 (pixel FIFO), 4 (partition 1's
column count), 5 (the trail search's oldest-stage reference byte), 10 (the comparator mutant, its proof out of CPU
time), 19 (partition 0's reset bypass), 31 (the lookup SRAM's read enable) and 100 (``frame_valid``, control).
Mutant 24 of V2's draw, the scan bypass of ``u_core_link_apb``, is caught by the new ``apb_reset`` case. Coverage
of the top's main bench: lines 99.1%, branches 98.0%; the partition 100% and 100%, and its mutants 29 of 30 and 19
of 20. Sign-off measured the bench runs at 38.4 s of CPU at the top and 43.8 s at the partition, with the CI run
beside them; above 40 s it notes that gate simulation and mutants slow down, and passes the bench.

The own checks gave V2's figures: flat hold +0.070 ns and setup +1.745 ns, coupled +0.061 ns and +1.743 ns, worst
glitch 0.176 and 0.352 with none over a bar, 5.278 fF across the outline, 55.3% of every level, and the reset-domain
check passing on 544 registers. ``make signoff`` ended with ``signoff: FAIL handoff`` (exit status 2), as the
README states for a top that ends open. ``signoff run --release`` was not run.
