X2: release 1.3 on the candidate
================================

Both levels of release 1.3 were built from synthesis with ``make partition-eco partition-views top-eco
THREADS=8`` and signed off with ``signoff run --record``, the partition first. The top was built and signed off
from commit 0245648, the release commit. The partition's sign-off ran on an earlier build whose final DEF is
identical to the one that 0245648 builds, since no later change reached its layout. The own checks, the reset
trees report and the hand-off followed on the same layouts. A clean-checkout run of 0245648 was started and stopped early (below).

Layout
------

The partition's ECO stage spaced 29 nets in its first round and 2 in its second, each round followed by repair
on the spaced layout's parasitics, and a third round found nothing. The top's spaced 5 nets, and its second
round found nothing. Both levels then read within every bar of the coupled reading, and no net was within 0.8
of its glitch bar.

The top's trees for ``scan_en``, ``scan_mode`` and ``rst_core_n`` are drawn in
``doc/images/pyrenees_tcon_trees.png``: each tree's buffers, and a line from each buffer to the buffers it
drives. Two builds before this one were dropped. In the first, the leaf buffers of the partitions' pins stood in
the row above the partitions, since a load on a block counted at the block's centre, and the root nets ran
5.6 mm from the east edge and broke the 0.75 ns transition limit by up to 1.68 ns. In the second, the top of
each tree was a single buffer up to 1.6 mm from its port, and repair strung ten buffers along ``rst_core_n``'s
port net.

.. list-table:: Reset trees report, slow corner
   :header-rows: 1
   :widths: 16 28 28 28

   * - Port
     - Release 1.2 (X1)
     - Release 1.3
     - Check
   * - ``scan_en``
     - 7 to 22 cells, 1.072 to 2.566 ns
     - 6 to 8 buffers, 1.483 to 2.110 ns
     - setup +2.931 ns and hold +2.506 ns at ``u_partition0``
   * - ``rst_core_n``
     - 9 to 51 cells, 1.273 to 7.621 ns
     - 5 to 6 buffers, 1.467 to 1.728 ns
     - +7.971 ns against its 10 ns bound, no removal check
   * - ``scan_mode``
     - 2 to 10 cells
     - 4 to 7 buffers, 1.124 to 1.991 ns
     - held by case analysis in both modes

Before and after
----------------

.. list-table:: Sign-off's figures (plain reading), release 1.2 (runs R4 and M1) and 1.3
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - setup slack, slow corner
     - +1.624
     - +1.744
     - +2.382
     - +3.320
   * - hold slack, worst corner (goal +0.05)
     - +0.082
     - +0.072
     - +0.091
     - +0.068
   * - power, workload frame, typical (mW)
     - 3.06
     - 3.03
     - 19.06
     - 18.87
   * - wire length (um)
     - 1,082,880
     - 1,013,494
     - 911,073
     - 929,425
   * - global-route overflow, final route
     - 32
     - 0
     - 1
     - 0
   * - clock slew, worst (ps, bar 150)
     - —
     - 55.3
     - —
     - 49.7
   * - port skew, worst (ns, bar 0.5)
     - —
     - 0.087
     - —
     - 0.050

The top's whole sign-off run did not end here (below). Its setup and hold come from the run's slack reports
(the worst setup at the slow corner is on the output ports, the worst hold at the fast corner is the lookup
address into its SRAM), and were then recorded with its wire length, clock slew and port skew by a run of the
figure groups alone on the same layout (section Recorded figures). The top's power counts each partition with
the power of the partition's own run; it was recorded from the clean build of run R5, because on the candidate
the partition's last run had checked an earlier stream of its GDS (below). Wire length and overflow are each
level's own.

.. list-table:: Coupled reading, worst slack in ns (own check)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Reading
     - 1.2 setup
     - 1.2 hold
     - 1.3 setup
     - 1.3 hold
   * - flat, top with four partition copies
     - -0.121
     - -0.058
     - +1.749
     - +0.055
   * - partition alone
     - -0.121
     - -0.058
     - +1.749
     - +0.075
   * - flat, plain (flat timing check, slow and fast)
     - +1.623
     - +0.082
     - +1.750
     - +0.068

Every clock passes at the slow, typical and fast corners in both modes. The worst coupled setup path of 1.3 is
the partition's SRAM read (``A_DOUT[38]`` to ``data_q[38]`` of bank 2), which coupling moves by 1 ps. The worst
coupled hold is the top's lookup address into its SRAM (``u_lookup.sram_addr[5]`` to ``A_ADDR[5]``, fast corner).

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
   * - clock/reset, 1.2
     - 5,083
     - 3
     - 0
     - 1
     - 0
     - 0.358
     - 1
   * - clock/reset, 1.3
     - 4,946
     - 8
     - 0
     - 0
     - 0
     - 0.189
     - 0
   * - other, 1.2
     - 41,304
     - 3,072
     - 874
     - 360
     - 111
     - 0.534
     - 111
   * - other, 1.3
     - 45,279
     - 3,710
     - 700
     - 13
     - 0
     - 0.357
     - 0

In ``shift`` 1.2 had 104 nets over a bar and 1.3 none. The partition alone in 1.3 reads a worst clock/reset peak
of 0.189 (the tie net ``spare_c03_hi0`` on spare flops' ``RESET_B``) and a worst other peak of 0.356, with none
over a bar in either mode. The edge bound fell from 21.1 fF to 4.2 fF (``scan_out[1]`` of ``u_partition2``), as
the top's wires beside the south edges are shorter and spaced.

Clean checkout, stopped
-----------------------

A fresh clone of 0245648 ran ``make signoff THREADS=8`` alongside this run. Its flow built both levels from
synthesis to GDS in 7 minutes, and the final DEFs of both levels are byte for byte those of the candidate. Its
partition sign-off passed every check but ``record``, which compares with ``runs/signoff.csv``, and that file
still held release 1.2's figures at 0245648 (cell area 297,525 um2 against 289,275 recorded, wire length
1,013,494 um against 1,082,880). The run was stopped there. The partition's slacks, power and figures equal the
candidate's.

Checks and sign-off
-------------------

The partition's run ended with SIGNOFF PASS and wrote its figures to ``runs/signoff.csv``::

  signoff run signoff/column_partition.toml --record -j 6
  PASS  slack        36 of 36 items passed, 619 s
  PASS  clocks       10 of 10 items passed, 799 s
  PASS  lvs          10 of 10 items passed, 867 s
  PASS  drc          3 of 3 items passed, 1166 s
  PASS  mutants      2 of 2 items passed, 1444 s
  PASS  faults       9 of 9 items passed, 28 s
  SIGNOFF PASS column_partition: 30 passed; not applicable: frozen, rebuilt, levels, record

The top's run, started at 20:48, had passed every group up to ``mutants`` when this record was written. Its DRC
was still running after three and a half hours: the flat extra-rule decks with the latch-up rules (LU.a, LU.d)
ran single-threaded for 2 h 12 min and 2 h 39 min, and the decks together held up to 44 of the machine's 47 GB.
Release 1.2's top had passed the same group 19 minutes into its run (run M1). Its DRC, LVS, levels, goals, faults and record
groups, and with them the crosstalk faults' verdicts in sign-off, are not part of this record::

  signoff run signoff/pyrenees_tcon.toml --record -j 8
  PASS  slack        42 of 42 items passed, 124 s
  PASS  clocks       22 of 22 items passed, 250 s
  PASS  bench        16 of 16 items passed, 256 s
  PASS  coverage     3 of 3 items passed, 496 s
  PASS  power        4 of 4 items passed, 679 s
  PASS  ir           4 of 4 items passed, 816 s
  PASS  mutants      3 of 3 items passed, 1312 s

The cause of the long DRC was found afterwards. The partition's ECO stage had run again after the partition's
sign-off had started, and wrote its GDS anew with the same layout. A GDS stream holds the time of its writing, so
the file's hash no longer matched the one that the partition's run had checked. The top's run then found no
passing run on that GDS and checked the four partitions inside, with the contents of their SRAMs, which the
partition's own run reads as black boxes: its deck read 1,787,257 Activ shapes against the partition run's
52,245. The kernel's out-of-memory killer stopped a KLayout deck process of that run three times, at 21:03, 22:12
and 23:26, holding 10.6 to 18.2 GB each. Once the partition's DRC and LVS had passed again on the current GDS
(``signoff run --only drc,lvs``, 14 minutes), the top's DRC alone passed in 862 s with the main and extra rules,
the partitions read as black boxes::

  signoff run signoff/pyrenees_tcon.toml --only drc -j 4
  PASS  drc          3 of 3 items passed, 862 s
          note: black boxes, not checked inside: column_partition (passed in build/signoff/column_partition-decks/report.json)

In a clean ``make signoff`` the partition's run checks the GDS that the top reads, so this cannot recur there.

Recorded figures
----------------

The top's figures were recorded from runs of its figure groups alone (``signoff run --record --only``): slack,
size, placement, routing, power and the timing groups on the candidate's layout, and the same groups again on the
clean build of run R5, which differs from the first only in the top's power. With the partition's own run found,
each partition counts with its 3.035 mW, and the top reads 18.867 mW; on the candidate, where the partition's run
had checked the earlier GDS stream, it read 6.728 mW, the top's own logic and macros alone::

  figures: synth_cells=5176 die_area_um2=1.0509e+07 core_area_um2=1.0201e+07 cell_area_um2=1.5889e+05
    wire_length_um=9.2942e+05 power_mw=18.867 period_ns=10 setup_slack_ns=3.3204 hold_slack_ns=0.068091
    timed_endpoints=7441 exceptions=26 excepted_endpoints=496 max_delays_ns=50

The own checks on the final layouts (``make checks``, 20 of 20 passing, the partition's run in the same way),
with the reset trees report (``make reset-trees``) in the table above::

  crosstalk_delay: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 3 corners, early and late
    coupling: worst hold 0.055 ns (func fast clk_core), worst setup 1.749 ns (func slow clk_core)
  crosstalk_delay: PASS column_partition, 2 modes at 3 corners, early and late coupling: worst hold 0.075 ns
    (func fast clk_core), worst setup 1.749 ns (func slow clk_core)
  crosstalk_glitch: PASS func 0 over, worst clock/reset 0.189, worst other 0.357; shift 0 over, worst
    clock/reset 0.189, worst other 0.357
  crosstalk_glitch: PASS func 0 over, worst clock/reset 0.189, worst other 0.356; shift 0 over, worst
    clock/reset 0.189, worst other 0.352 (partition alone)
  crosstalk_edges: largest coupling that one net has across the outline: 4.210 fF, u_partition2/scan_out[1]
  flat_timing: PASS 4 column_partition and pyrenees_tcon flat, 2 modes at 2 corners, hold bar 0.05 ns: worst
    hold 0.068 ns (func fast clk_core), worst setup 1.750 ns (func slow clk_core)
  scan_shift: PASS pyrenees_tcon: 11 chains of 1680, 1680, 1680, 1680, 1680, 1680, 1680, 1680, 624, 391, 207
    cells shift 0011 exactly
  antenna_edge: PASS 0 markers, 724 nets across the column_partition edges

Each crosstalk fault was also seen to fail on damaged copies of these parasitics, outside sign-off: the delay
fault read a coupled setup slack of -1.920 ns, and the glitch fault put 0.669 on the partition's
``spare_c03_hi0`` in every copy.

Not checked here: the glitch at the typical corner, the edge bound against the bars (it is a report), the
flow's final slacks against sign-off's, and the hand-off, which waits for the top's sign-off.
