V1: release 1.4 on the candidate
================================

Release 1.4's RTL (commit c684449) was first run through sign-off's source groups before any layout of it was
recorded: ``signoff run --only bench,coverage,mutants`` on the final bench (commit 08674a7) passed the bench and
coverage and read the same mutant draw and survivors as below. The top was built from synthesis with
``make top THREADS=6`` on release 1.3's floorplan, trees, ECO settings and spare cell plan. The partition's flow
ran its ECO stage again, because an input of that stage's hash (an own check's script) had changed since
release 1.3's build, and wrote the same final DEF: its content hash is 434691d4, that of release 1.3's
candidate and of run R6. Both levels were then signed off with ``signoff run --record -j 8``, the partition
first, from a checkout of 08674a7, and the own checks, the reset trees report and ``make eco-correlation`` ran
on the same layouts.

Layout
------

The top synthesized to 5,179 cells (release 1.3: 5,176), for the byte side's copy of ``DSI_CONFIG`` and its
handshake and the pad counter. The ECO stage spaced 12 nets in its first round and repaired 2 cells on the spaced
layout's parasitics, and its second round found nothing. The top's spare cells are placed again, and
``doc/spare_cells.csv`` lists them.

Sign-off
--------

::

  signoff run signoff/column_partition.toml --record -j 8
  PASS  lvs          10 of 10 items passed, 462 s
  PASS  mutants      2 of 2 items passed, 1399 s
  PASS  faults       9 of 9 items passed, 36 s
  SIGNOFF PASS column_partition: 30 passed; not applicable: frozen, rebuilt, levels, record

  signoff run signoff/pyrenees_tcon.toml --record -j 8
  PASS  slack        42 of 42 items passed, 102 s
  PASS  bench        16 of 16 items passed, 465 s
  PASS  coverage     3 of 3 items passed, 713 s
  PASS  lvs          11 of 11 items passed, 800 s
  PASS  drc          3 of 3 items passed, 1070 s
  OPEN  mutants      2 of 3 items passed, 1262 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside) [open: tool: ...]
  PASS  faults       18 of 18 items passed, 1102 s
  SIGNOFF OPEN pyrenees_tcon (not signed off): 31 passed; open: mutants; not applicable: frozen, record

The top's run ends open on its mutants item alone, which stands in ``signoff/pending``. Mutant 9, the row
scheduler's comparator with bit 3 of ``plane1_row`` inverted, is still drawn on the new RTL, and its proof ran
out of CPU time in this run and in the source-group run before it (both with the top's own groups running
beside it at eight and four jobs); it then counts as a survivor. The other survivors are those of release 1.3
(pixel FIFO decode, partition 1's column count, partition 0's reset bypass, the lookup SRAM's read enable, and
``frame_valid`` in the control draw). One mutant is new in the draw: ``take_toggle`` stuck at 0 in
``send_seen != take_toggle`` in ``dsi_config_take``. It survived the bench of release 1.3 (a run of the source
groups on the new RTL with the old bench read 24 of 30) and the new cases catch it. ``make
check-comparator-mutant`` passed on the new RTL. Coverage of the main bench: lines 98.8%, branches 97.7%; the
partition 100% and 100%. Sign-off measured the bench at 35.1 s of CPU at the top and 35.1 s at the partition,
against 40 s.

The faults group passed 18 of 18 at the top, the three new faults among them: ``cut_packets_padded``
(``link_errors``), ``phy_reset_padding_by_length`` (``phy_reset``) and ``line_accept_by_live_config``
(``reset_sweep``).

Own checks, trees and correlation
---------------------------------

``make checks THREADS=4`` passed 21 checks::

  crosstalk_delay: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 3 corners, early and late
    coupling: worst hold 0.061 ns (func fast clk_core), worst setup 1.743 ns (func slow clk_core)
  crosstalk_delay: PASS column_partition, 2 modes at 3 corners, early and late coupling: worst hold 0.061 ns
    (func fast clk_core), worst setup 1.743 ns (func slow clk_core)
  crosstalk_glitch: PASS func 0 over, worst clock/reset 0.176, worst other 0.347; shift 0 over, worst
    clock/reset 0.176, worst other 0.347
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners, hold bar 0.05 ns:
    worst hold 0.072 ns (func fast clk_core), worst setup 1.745 ns (func slow clk_core)
  crosstalk_edges: largest coupling that one net has across the outline: 5.215 fF, u_partition2/scan_out[1]
  comparator_mutant: PASS the mutant (plane1_row[9:0] bit 3 inverted in 'plane1_row[9:0] < ROW_LIMIT') equals the design
  checks: PASS 21 checks

``make eco-correlation`` compared the ECO stage's final timing with sign-off's on the same layouts::

  level             mode   corner  check  ECO (ns)  sign-off (ns)  difference (ps)
  column_partition  func   fast    hold   +0.0720   +0.0722        -0.2             PASS
  pyrenees_tcon     func   slow    setup  +3.0449   +3.0456        -0.7             PASS
  pyrenees_tcon     func   slow    hold   +0.2543   +0.2529        +1.4             PASS
  pyrenees_tcon     func   fast    hold   +0.1007   +0.1005        +0.2             PASS
  eco_correlation: PASS 16 of 16 figures within 20 ps, largest difference 1.4 ps

The same step read release 1.3's layouts within 3.7 ps (the top's slow hold, on the byte clock's root buffer).

Release 1.4 against release 1.3
-------------------------------

Release 1.3's figures are those of runs X2 and R6 (the own checks on sign-off's parasitics, as in R5 and R6).

.. list-table:: Sign-off's figures (plain reading)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - synthesized cells
     - 6,668
     - 6,668
     - 5,176
     - 5,179
   * - setup slack, slow corner
     - +1.744
     - +1.744
     - +3.320
     - +3.046
   * - hold slack, worst corner (goal +0.05)
     - +0.072
     - +0.072
     - +0.068
     - +0.101
   * - power, workload frame, typical (mW)
     - 3.03
     - 3.03
     - 18.87
     - 18.90
   * - wire length (um)
     - 1,013,494
     - 1,013,494
     - 929,425
     - 939,414
   * - clock slew, worst (ps, bar 150)
     - 55.3
     - 55.3
     - 49.7
     - 51.4
   * - port skew, worst (ns, bar 0.5)
     - 0.087
     - 0.087
     - 0.050
     - 0.024

The top's worst setup is the row port's output budget (``addr_delay[41]`` to ``row_addr[5]``), and its worst
hold the lookup address into its SRAM at the fast corner, as in release 1.3.

.. list-table:: Coupled and flat readings, worst slack in ns (own checks)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Reading
     - 1.3 setup
     - 1.3 hold
     - 1.4 setup
     - 1.4 hold
   * - coupled, flat
     - +1.743
     - +0.055
     - +1.743
     - +0.061
   * - coupled, partition alone
     - +1.743
     - +0.061
     - +1.743
     - +0.061
   * - plain, flat (slow and fast)
     - +1.745
     - +0.068
     - +1.745
     - +0.072

.. list-table:: Glitch distribution, flat, ``func`` (nets by peak as a fraction of the supply)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Class, release
     - under 0.10
     - 0.10 to 0.25
     - 0.25 to 0.35
     - 0.35 to 0.45
     - over 0.45
     - worst
     - over a bar
   * - clock/reset, 1.3
     - 4,946
     - 8
     - 0
     - 0
     - 0
     - 0.176
     - 0
   * - clock/reset, 1.4
     - 4,964
     - 8
     - 0
     - 0
     - 0
     - 0.176
     - 0
   * - other, 1.3
     - 45,491
     - 3,567
     - 643
     - 1
     - 0
     - 0.357
     - 0
   * - other, 1.4
     - 45,597
     - 3,642
     - 643
     - 0
     - 0
     - 0.347
     - 0

In ``shift`` 1.4 reads 4,958, 9 and none above 0.25 for clock/reset nets, and 45,765, 3,519 and 603 below 0.35
for the others, none over a bar. The worst clock/reset peak is the partition's tie net on spare flops'
``RESET_B`` in both releases. The edge bound rose from 4.2 fF to 5.2 fF (``scan_out[1]`` of ``u_partition2``,
south edge), since the top's new routing runs a wire 0.56 um outside that edge. It is reported, not added.

.. list-table:: Reset trees report, slow corner
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Release 1.3
     - Release 1.4
     - Check
   * - ``scan_en``
     - 6 to 8 buffers, 1.483 to 2.110 ns
     - 6 to 8 buffers, 1.494 to 2.124 ns
     - +2.850 ns against its 10 ns bound (1.3: +2.889 ns)
   * - ``rst_core_n``
     - 5 to 6 buffers, 1.467 to 1.728 ns
     - 5 to 6 buffers, 1.598 to 1.773 ns
     - +7.722 ns against its 10 ns bound (1.3: +7.971 ns), no removal check
   * - ``scan_mode``
     - 4 to 7 buffers, 1.124 to 1.991 ns
     - 5 to 6 buffers, 1.641 to 1.836 ns
     - held by case analysis in both modes

Not run or open
---------------

- The top's sign-off ended open on its mutants item under the pending row (above). The clean-checkout run R7
  repeats it.
- The glitch figure is the check's lumped model at the fast corner only, and the edge bound is not added to it.
- The bench's ``DSI_CONFIG`` window and padding end are checked with margin (release notes, Known limits).
