Runs
====

Each row is one run of the flow. Slacks are in ns at the slow corner (1.08 V, 125 C) with 5% derates and the
locked uncertainty; hold is the worst hold slack at the stage; overflow is global-route overflow; DRC is the
router's violation count; area is standard-cell and macro area in um2. A dash is a figure that the stage does not
give yet. Placement figures use estimated parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - both
     - 033f007, fbc7371 (before the reset mux)
     - synthesis
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`s1_first_synthesis`
   * - P1
     - column_partition
     - ANALOG_ROWS 2
     - placement
     - -0.34
     - -2.06
     - —
     - —
     - —
     - —
     - :doc:`p1_p10_partition_placement`
   * - P3
     - column_partition
     - ANALOG_ROWS 2
     - placement
     - -2.15
     - -25.0
     - —
     - —
     - —
     - —
     - :doc:`p1_p10_partition_placement`
   * - P4
     - column_partition
     - ANALOG_ROWS 2
     - placement
     - +1.69
     - 0
     - —
     - —
     - —
     - —
     - :doc:`p1_p10_partition_placement`
   * - P10
     - column_partition
     - ANALOG_ROWS 3, before the reset mux
     - placement
     - +1.62
     - 0
     - -0.56
     - 11,947 (trial)
     - —
     - 1,407,163
     - :doc:`p1_p10_partition_placement`
   * - T1
     - pyrenees_tcon
     - partition views of P4
     - placement
     - +2.04
     - 0
     - -0.30
     - —
     - —
     - —
     - :doc:`t1_top_placement`
   * - P11
     - column_partition
     - 2242f32 (RTL fbc7371)
     - sign-off
     - +1.619
     - 0
     - +0.044
     - 0
     - 0
     - 1,426,186
     - :doc:`p11_partition_route`
   * - T2
     - pyrenees_tcon
     - views of P11
     - routed
     - +2.59
     - 0
     - +0.073
     - 1
     - 0
     - —
     - :doc:`t2_t4_top_route`
   * - T4
     - pyrenees_tcon
     - 6490261
     - GDS
     - +2.75
     - 0
     - +0.057
     - 2
     - 0
     - —
     - :doc:`t2_t4_top_route`
   * - T5
     - pyrenees_tcon
     - aa37186 (RTL 6f742b0)
     - sign-off
     - +1.873
     - 0
     - +0.085
     - —
     - 0
     - —
     - :doc:`t5_t6_outline`
   * - T6
     - pyrenees_tcon
     - outline trial
     - floorplan (stopped)
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`t5_t6_outline`
   * - P12
     - column_partition
     - 9a7081d (layout of P11)
     - SIGNOFF PASS
     - +1.619
     - 0
     - +0.044
     - 0
     - 0
     - 1,426,186
     - :doc:`p12_partition_signoff`
   * - T7
     - pyrenees_tcon
     - deb23ee (RTL 6f742b0)
     - sign-off, no DRC
     - +1.996
     - 0
     - +0.078
     - —
     - 0
     - 148,986
     - :doc:`t7_t8_outline_drc`
   * - T8
     - pyrenees_tcon
     - 3304746 (RTL 6f742b0)
     - sign-off
     - +1.996
     - 0
     - +0.078
     - —
     - 0
     - 148,986
     - :doc:`t7_t8_outline_drc`
   * - P13
     - column_partition
     - 3ca8576 (ANALOG_ROWS 2), sign-off on e633d0f
     - SIGNOFF PASS
     - +1.734
     - 0
     - +0.004
     - 0
     - 0
     - 1,340,069
     - :doc:`p13_t9_two_entries`
   * - T9
     - pyrenees_tcon
     - 852fee0 (outline 1,642 um), sign-off on e633d0f
     - SIGNOFF PASS
     - +2.512
     - 0
     - +0.086
     - 0
     - 0
     - 148,986
     - :doc:`p13_t9_two_entries`
   * - R1
     - both
     - b449d99, fresh clone
     - release, SIGNOFF PASS at both levels
     - +1.734, +2.512
     - 0
     - +0.004, +0.086
     - 0
     - 0
     - 1,340,069; 148,986
     - :doc:`r1_release`
   * - P14
     - column_partition
     - 3ca8576, flow of release 1.1 (spares, trees, sign-off's parasitic model)
     - SIGNOFF PASS
     - +1.624
     - 0
     - +0.082
     - 0
     - 0
     - 1,345,060
     - :doc:`p14_t10_release_1_1`
   * - T10
     - pyrenees_tcon
     - 3ca8576, flow of release 1.1
     - figures recorded; faults check failed on its fault's build (see the record)
     - +2.382
     - 0
     - +0.091
     - 0
     - 0
     - 156,699
     - :doc:`p14_t10_release_1_1`
   * - R2
     - both
     - 1fad80b, fresh clone
     - release, SIGNOFF PASS at both levels
     - +1.624, +2.382
     - 0
     - +0.082, +0.091
     - 0
     - 0
     - 1,345,060; 156,699
     - :doc:`r2_release`
   * - R3
     - both
     - ed46c32, fresh clone (final extraction and figures of record H2)
     - release, SIGNOFF PASS at both levels
     - +1.624, +2.382
     - 0
     - +0.082, +0.091
     - 0
     - 0
     - 1,345,060; 156,699
     - :doc:`r3_release`
   * - M1
     - pyrenees_tcon_1p2
     - ca38af4, release 1.1's top with the patched RTL (metal-only ECO)
     - SIGNOFF PASS, figures recorded
     - +2.382
     - 0
     - +0.091
     - 0
     - 0
     - 156,699
     - :doc:`m1_metal_eco`
   * - R4
     - all three
     - 0d95094, fresh clone
     - release, SIGNOFF PASS at the partition, the 1.1 top and the 1.2 top
     - +1.624, +2.382, +2.382
     - 0
     - +0.082, +0.091, +0.091
     - 0
     - 0
     - 1,345,060; 156,699; 156,699
     - :doc:`r4_release`
   * - X1
     - both, release 1.2
     - 0d95094, layouts built again
     - crosstalk checks, FAIL (coupled delay and glitch)
     - -0.121 (coupled)
     - —
     - -0.058 (coupled)
     - —
     - —
     - —
     - :doc:`x1_crosstalk_baseline`
   * - X2
     - both, release 1.3
     - 0245648 (candidate)
     - partition SIGNOFF PASS, figures recorded; top figures recorded, its DRC alone passing; 20 own checks pass
     - +1.744, +3.320
     - 0
     - +0.072, +0.068
     - 0
     - 0
     - 1,353,310; 158,885
     - :doc:`x2_release_candidate`
   * - R5
     - both, release 1.3
     - 2e7cf96, fresh clones
     - release, SIGNOFF PASS at both levels (the top's on a rerun of its sign-off)
     - +1.744, +3.320
     - 0
     - +0.072, +0.068
     - 0
     - 0
     - 1,353,310; 158,885
     - :doc:`r5_release`
   * - R6
     - both, release 1.3
     - 288a0d3, fresh clone
     - release, SIGNOFF PASS at both levels in one ``make signoff``; ``signoff run --release`` PASS at both levels
     - +1.744, +3.320
     - 0
     - +0.072, +0.068
     - 0
     - 0
     - 1,353,310; 158,885
     - :doc:`r6_clean_signoff`
   * - F1
     - top RTL, release 1.3
     - 6cae731 with the bench of 08674a7
     - bench, FAIL as intended: cases (a), (b), (e), (g) and (i) in ``link_errors``, ``phy_reset``, ``reset_sweep``
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`f1_cut_packets_on_1_3`
   * - V1
     - both, release 1.4
     - c684449 to 08674a7 (candidate)
     - partition SIGNOFF PASS, top SIGNOFF OPEN under the pending row alone, figures recorded; 21 own checks pass;
       correlation within 1.4 ps
     - +1.744, +3.046
     - 0
     - +0.072, +0.101
     - 0
     - 0
     - 1,353,310; 161,937
     - :doc:`v1_release_candidate`
   * - R7
     - both, release 1.4
     - 76137a3, two fresh clones
     - ``make signoff``: partition SIGNOFF PASS, top SIGNOFF OPEN under the pending row alone, 21 own checks,
       no hand-off; ``signoff run --release``: partition PASS, top FAIL at ``mutants`` alone
     - +1.744, +3.046
     - 0
     - +0.072, +0.101
     - 0
     - 0
     - 1,353,310; 161,937
     - :doc:`r7_release`
   * - F2
     - top RTL, release 1.4
     - 938832f (RTL of c684449) with the bench of f469d89
     - bench, FAIL as intended: every run, by trail bytes after each EoTp (``ecc_error``), cut lines and cut
       headers completed from the trail, and a lost analog entry in ``porch``
     - —
     - —
     - —
     - —
     - —
     - —
     - :doc:`f2_release_1_5_cases_on_1_4`
   * - V2
     - both, release 1.5
     - 87a8e2c to f469d89 (candidate)
     - partition SIGNOFF PASS, top SIGNOFF OPEN under the pending row alone (23 of 30, two new survivors), figures
       recorded; 22 own checks pass; correlation within 1.6 ps
     - +1.744, +3.231
     - 0
     - +0.072, +0.068
     - 0
     - 0
     - 1,353,310; 181,386
     - :doc:`v2_release_candidate`
   * - R8
     - both, release 1.5
     - 4430b86, fresh clone
     - ``make signoff``: partition SIGNOFF PASS (record 19 of 19), top SIGNOFF OPEN under the pending row alone
       (32 passed, record 19 of 19, mutants 24 of 30), 22 own checks, correlation within 1.6 ps, no hand-off
     - +1.744, +3.231
     - 0
     - +0.072, +0.068
     - 0
     - 0
     - 1,353,310; 181,386
     - :doc:`r8_release`

Studies
-------

These records hold work on the flow that is not one run of it: :doc:`h1_hold_correlation` (H1, the flow's timing
against sign-off's), :doc:`e1_eco_electrical` (E1, the ECO stage's margin and its electrical repair on a damaged
copy), :doc:`a1_edge_antennas` (A1, the antennas across the partition edges) and :doc:`h2_final_extraction` (H2,
the flow's final extraction and figures against sign-off's).
