P12: partition signed off
=========================

P12 is the full sign-off of the partition of P11 (layout unchanged, RTL frozen at 6f742b0) with the partition's
own bench registered beside the top-level bench (commit 9a7081d), six threads, ``signoff run
signoff/column_partition.toml --record``. The verdict is SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - P11
     - P12
   * - mutants, all and control
     - 80%, 60% (workload run only)
     - 96.7%, 95%
   * - line and branch coverage
     - 93.4%, 91.8%
     - 100%, 100%
   * - setup, slow / hold, fast
     - +1.619 / +0.044 ns
     - +1.619 / +0.044 ns
   * - static IR drop
     - 0.031%
     - 0.031%

The remaining mutant survivor is an entry's clock gate with an inverted clock, which only shows when an analog slot
reaches its own row's entry before that row's last pixel, a case the specification leaves open because the top
never issues it. Report excerpt::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 2 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  structure    6 of 6 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 39 s
  PASS  rtl          6 of 6 items passed, 94 s
  PASS  placement    3 of 3 items passed, 147 s
  PASS  antenna      1 of 1 items passed, 148 s
  PASS  grid         7 of 7 items passed, 161 s
  PASS  parasitics   3 of 3 items passed, 249 s
  PASS  corners      12 of 12 items passed, 249 s
  PASS  electrical   19 of 19 items passed, 250 s
  PASS  slack        36 of 36 items passed, 250 s
  PASS  routing      6 of 6 items passed, 257 s
  PASS  crossings    3 of 3 items passed, 261 s
  PASS  coverage     3 of 3 items passed, 297 s
  PASS  constrained  19 of 19 items passed, 321 s
  PASS  clocks       10 of 10 items passed, 322 s
  PASS  exceptions   3 of 3 items passed, 322 s
  PASS  sdc          20 of 20 items passed, 322 s
  PASS  macros       7 of 7 items passed, 362 s
  PASS  bench        13 of 13 items passed, 516 s
  PASS  lvs          10 of 10 items passed, 838 s
  PASS  power        3 of 3 items passed, 910 s
  PASS  ir           2 of 2 items passed, 953 s
  PASS  gatesim      20 of 20 items passed, 966 s
  PASS  drc          3 of 3 items passed, 1002 s
  PASS  mutants      2 of 2 items passed, 1223 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  PASS  faults       8 of 8 items passed, 17 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS column_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, record
