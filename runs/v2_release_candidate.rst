V2: release 1.5 on the candidate
================================

Release 1.5's RTL (commit 87a8e2c) was laid out with ``make signoff-build THREADS=8`` in a new build folder: the
partition from synthesis through its ECO stage and views, and the top from synthesis on release 1.4's floorplan,
trees, ECO settings and spare cell plan. The whole build took 10 min 43 s. The partition wrote the same final DEF
as releases 1.3 and 1.4 (content hash 434691d4). Both levels were then signed off with ``signoff run --record -j
8``, the partition first, from a checkout of commit f469d89 (the bench before the two cases for new survivors,
below), and ``make checks``, ``make reset-trees`` and ``make eco-correlation`` ran with ``THREADS=4`` on the same
layouts.

Layout
------

The top synthesized to 5,901 cells (release 1.4: 5,179): the receiver's two 8-stage lane delays with their trail
logic, the first-pixel wait and the two ``reset_sync_assert`` of the handshake. Its final DEF has the content hash
3b454de1. The ECO stage's first round routed 16 nets at twice the spacing (glitch up to 1.10 of their bar before
it) and then repaired the 4 slew violations left on the spaced layout's parasitics (7 cells added, changed or removed, one
new net over 100 um at twice the spacing); its second round found nothing under the margins. Sign-off parasitics
after the stage: func slow setup +3.101 ns, func fast hold +0.063 ns, shift fast hold +0.080 ns, worst slew slack
0.029 ns. The top's spare cells are placed again, 140 cells in 10 clusters (100 spares and 40 tie cells), and
``doc/spare_cells.csv`` lists them.

Sign-off
--------

::

  signoff run --record -j 8 signoff/column_partition.toml
  PASS  bench        14 of 14 items passed, 728 s
  PASS  gatesim      22 of 22 items passed, 1357 s
  PASS  mutants      2 of 2 items passed, 1900 s
  SIGNOFF PASS column_partition: 30 passed; not applicable: frozen, rebuilt, levels, record

  signoff run --record -j 8 signoff/pyrenees_tcon.toml
  PASS  slack        42 of 42 items passed, 192 s
  PASS  bench        16 of 16 items passed, 776 s
  PASS  coverage     3 of 3 items passed, 1055 s
  PASS  lvs          11 of 11 items passed, 1161 s
  PASS  ir           4 of 4 items passed, 1364 s
  PASS  drc          3 of 3 items passed, 1658 s
  OPEN  mutants      2 of 3 items passed, 1853 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside) [open: tool: ...]
  PASS  faults       21 of 21 items passed, 1518 s
  SIGNOFF OPEN pyrenees_tcon (not signed off): 31 passed; open: mutants; not applicable: frozen, record

The figures written to ``runs/signoff.csv`` for the top: 5,901 synthesized cells, 181,386 um2 of cells, 956,429
um of wire, 19.382 mW, setup +3.2309 ns, hold +0.068095 ns, 8,338 timed endpoints, 544 excepted. The partition's
are release 1.4's but for the bench's frame bounds, which moved by 0.2 us with the host's new trail. Coverage of
the top's main bench: lines 99.1%, branches 98.0%. IR drop 0.050% on VDD at the top. Clock slew 52.0 ps and port
skew 0.031 ns at the top. The faults group passed all 21, among them the three new ones: ``request_bundle_reset``,
``trail_bytes_passed`` and ``line_start_before_first_pixel``.

The top's mutant draw changed with the RTL. The comparator mutant of the row scheduler is drawn again (number 10
here), and its proof ran out of the command's CPU limit with no verdict, as on release 1.4.
Two mutants of the new RTL survived: 5, bit 7 of the reference byte of ``dsi_lane_align``'s trail search stuck at
1, so that a trail of all zeros would be kept, and 24, the scan bypass of ``u_core_link_apb`` with its port input
stuck at 1, so that in scan mode the APB reset leaves the core side of the handshake running. The bench had ended
every cut-line trail case on a trail of all ones, and asserted the APB reset in scan mode only together with the
other resets. Commit b2f042c adds a case for each. Mutant 24, applied by hand to a copy of the RTL, fails
``apb_reset`` with 3 errors, and sign-off's own draw catches it there (the local CI run on commit b1d4282, and run
R8). Mutant 5 was applied by hand to every stage of the trail search, where it fails ``link_errors`` with 26 errors;
sign-off's mutant is the oldest stage's multiplexer alone (the mutated netlist feeds bit 7 from stage 7 of
``delay_data``), which takes effect only when a lane's ``rx_active`` falls with its newest byte 7 byte clocks old.
No PHY within the trail limits does that and the receiver's model never does, so it still survives in the local CI
run and in R8 (specification, section Verification). The top therefore reads 24 of 30, and would read 24 of 29 if
the comparator mutant's proof closed: under the bar of 85% either way, which the pending row now states. The
other survivors are release 1.4's: the pixel FIFO's decoded write pointer, partition 1's column count, partition
0's reset bypass, the lookup SRAM's read enable, and ``frame_valid`` in the control draw.

Sign-off measured the top's bench runs at 34.5 s of CPU, within its 40 s. At the partition, run while other work
loaded the machine, it noted 41 s, above the 40 s beyond which it warns that gate simulation and mutants slow
down.

Own checks, trees and correlation
---------------------------------

``make checks THREADS=4`` passed 22 checks, the reset-domain check among them::

  reset_domains: PASS no register of pyrenees_tcon loads from a flop that another domain's reset clears at once
    (544 registers and 19 macros: 453 on clk_core, 43 on clk_apb, 67 on u_dphy.byte_clk; 277 macro pins;
    33 synchronizer bits exempt)
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners, hold bar 0.05 ns:
    worst hold 0.070 ns (func fast clk_byte), worst setup 1.745 ns (func slow clk_core)
  crosstalk_delay: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 3 corners, early and late
    coupling: worst hold 0.061 ns (func fast clk_core), worst setup 1.743 ns (func slow clk_core)
  crosstalk_glitch: PASS func 0 over, worst clock/reset 0.176, worst other 0.352; shift 0 over, worst
    clock/reset 0.176, worst other 0.352
  crosstalk_edges: largest coupling that one net has across the outline: 5.278 fF, u_partition2/scan_in[1]
  utilization: REPORT level 79.8% (blocks by outline), every level 55.3% against the 54% goal of RTL freeze
  comparator_mutant: PASS the mutant (plane1_row[9:0] bit 3 inverted in 'plane1_row[9:0] < ROW_LIMIT') equals the design
  checks: PASS 22 checks

``make reset-trees``: at the top ``scan_en`` 6 to 8, ``rst_core_n`` 5 to 6 and ``scan_mode`` 5 to 6 buffers and
inverters deep, ``rst_core_n``'s worst path +9.139 ns against its 10 ns bound. ``make eco-correlation``: 16 of 16
figures within 20 ps, the largest difference 1.6 ps (the top's func fast hold, +0.0697 ns against sign-off's
+0.0681 ns).
