R4: releases 1.1 and 1.2 from a clean checkout
==============================================

A fresh clone of commit 0d95094, with an empty build folder, built and signed off both releases with ``make
signoff THREADS=8`` (104 minutes): the partition and the top of release 1.1 from synthesis through the ECO stage
to GDS, then release 1.2's patched sources, synthesis and metal-only ECO on that top, ``signoff run`` on the
partition, the 1.1 top and the 1.2 top, the own checks of each release and both hand-offs. ``signoff run
signoff/pyrenees_tcon_1p2.toml --release`` followed in the same clone, with its own output folder, while the
1.2 checks and hand-off ran. Commits after 0d95094 change documents and run records only.

The layouts of release 1.1 are those of runs R2 and R3 (``7_eco.def`` of both levels equal R3's), and release
1.2's ``8_metal_eco.def`` equals that of run M1 byte for byte. Every figure of the 1.2 sign-off report equals
M1's but the bench's simulation time.

Excerpt of ``make signoff``::

  eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing
  route: 9337 nets held, 9 routed: _03256_ _03258_ _04021_ eco_event_truncated_next eco_prdata0_next ...
  route: 9343 nets held, 3 routed: _03298_ spare_c03_hi0 u_broadcast.in_line
  finish: 0 routing rule violations
  finish: 0 antenna violations on the changed nets
  changed_layers: Metal1 differs on 12 nets
  changed_layers: Via1 differs on 12 nets
  changed_layers: Metal2 differs on 12 nets
  changed_layers: Via2 differs on 12 nets
  changed_layers: Metal3 differs on 12 nets
  final_timing: func slow setup 2.3793 hold 0.2835 outputs setup 3.3349 hold 0.4656
  final_timing: func fast setup 4.1865 hold 0.0908 outputs setup 4.1865 hold 0.1461
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS column_partition: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon: 33 passed; not applicable: frozen
  checks: PASS 15 checks of release 1.1
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  PASS  frozen       14 of 14 items passed, 161 s
  PASS  mutants      3 of 3 items passed, 1106 s
  PASS  faults       12 of 12 items passed, 1122 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon_1p2: 34 passed
  scan_shift: PASS pyrenees_tcon: 11 chains of 1680, 1680, 1680, 1680, 1680, 1680, 1680, 1680, 624, 391, 207
    cells shift 0011 exactly
  reset_outputs: PASS no control output unknown in 14762 core cycles through five resets (all, core, PHY, APB,
    all) (30 row strobes, 165 beats of partition 0)
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners, hold bar 0.05 ns: worst hold
    0.082 ns (func fast clk_core), worst setup 1.623 ns (func slow clk_core)
  analog_supply: PASS 12 mA: VDDA 0.50 mV, 4% of its DC limit; VSSA 0.50 mV, 4% of its DC limit; both together
    0.0840% of 1.2 V against 2%
  antenna_edge: PASS 0 markers, 723 nets across the column_partition edges, 0 gates on them listed as standing and
    none over 220
  checks: PASS 10 checks of release 1.2
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  read_back: PASS 12 slacks within 0.02 ns of sign-off's
  signoff: PASS column_partition, releases 1.1 and 1.2 with their own checks and hand-offs

The hand-off of release 1.2 (``build/handoff_1p2``) holds the partition's files equal to 1.1's, the top's views
after the ECO, ``changed_layers.txt`` (Metal1, Via1, Metal2, Via2, Metal3) and the spare table with three cells
marked as used. The top's abstract has the same lines as 1.1's, with the supply pins listed first, since the
ECO's new nets change the order in which the database holds the nets.

Release run of the top after the ECO::

  signoff run signoff/pyrenees_tcon_1p2.toml --release --out build/signoff_release_1p2 -j 6
  PASS  lock         1 of 1 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 151 s
  PASS  frozen       14 of 14 items passed, 174 s
  PASS  rtl          6 of 6 items passed, 535 s
  PASS  coverage     3 of 3 items passed, 705 s
  PASS  lvs          11 of 11 items passed, 792 s
  PASS  drc          3 of 3 items passed, 1091 s
  PASS  mutants      3 of 3 items passed, 1419 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       12 of 12 items passed, 992 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pyrenees_tcon_1p2: 34 passed

The release run had nothing open. The partition and the 1.1 top were not run with ``--release`` again here;
runs R2 and R3 did so on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - M1 (candidate)
     - R4 (clean checkout)
   * - 1.2 top setup slack, slow corner, ``func`` and ``shift``
     - +2.382 ns, +14.417 ns
     - +2.382 ns, +14.417 ns
   * - 1.2 top hold slack, fast corner, ``func`` and ``shift``
     - +0.091 ns, +0.091 ns
     - +0.091 ns, +0.091 ns
   * - frozen items, cells added, removed, moved, resized, nets rerouted
     - 14 of 14; 0, 0, 0, 0; 12
     - 14 of 14; 0, 0, 0, 0; 12
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - power, workload's measured frame
     - 19.061 mW
     - 19.061 mW
   * - own checks of release 1.2
     - 10 PASS
     - 10 PASS

Nothing stands in ``signoff/pending``.
