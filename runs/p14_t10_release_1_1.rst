P14 and T10: spare cells, reset trees and hold margin for release 1.1
=====================================================================

Both levels were laid out again from synthesis on the RTL of 3ca8576, with four changes to the flow: the flow
times with sign-off's parasitic model (record H1), the reset and scan enable nets are built as trees, both levels
carry spare cells, and the ECO stage keeps 0.05 ns of hold at every corner (record E1). The candidate was built
with ``make signoff-build THREADS=8`` and recorded with ``signoff run -j 8 NAME.toml --record`` at each level, the
partition first. The figures below are from those two runs; the commits that carry them are given in
``runs.rst``.

P14: the partition
------------------

``signoff run -j 8 signoff/column_partition.toml --record`` (21 minutes), excerpt::

  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  goals        1 of 1 items passed
  PASS  faults       9 of 9 items passed
  SIGNOFF PASS column_partition: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst hold is +0.0819 ns at the fast corner, into ``A_DIN[61]`` of bank 0, and the flow reaches it without
the ECO stage, which finds nothing under its margins. The first build of the candidate, before the flow's cut
resistance was set again after detailed placement, read +0.044 ns there and took four cells in the ECO stage.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P13 (release 1.0)
     - P14 (release 1.1)
   * - setup slack, slow corner
     - +1.734 ns
     - +1.624 ns
   * - hold slack, fast corner
     - +0.004 ns
     - +0.082 ns
   * - cell area
     - 284,284 um2
     - 289,275 um2
   * - power, workload frame, typical corner
     - 2.69 mW over the same frame (2.67 mW over the whole run)
     - 3.06 mW
   * - static IR drop
     - 0.054%
     - 0.031%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The power over the workload's measured frame rose by 0.37 mW. By instance over that frame, the clock tree and clock
gates took 1.052 mW against 0.772 mW on the layout of P13 (584 clock buffers against 530), and the 18 spare flops,
whose clocks are on the tree, 0.095 mW. The registers, the SRAMs and the logic are unchanged within 5 uW. The
partition has 249 hold buffers against 363 in P13.

T10: the top
------------

The top was built three times. The first candidate's tree builder copied the byte clock mux, and its scan enable
tree missed the partitions' budget (design review N9, and the section below). The flow's tool options now forbid
copies of gates in the clock network, and the top's scan enable is left to repair.

``signoff run -j 8 signoff/pyrenees_tcon.toml --record`` (25 minutes), excerpt::

  PASS  slack        42 of 42 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  mutants      3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
  ERROR faults       10 of 11 items passed
          error edge_diode_removed: the fault's build failed, which is no catch
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pyrenees_tcon (not signed off): 31 passed; failed: faults; not applicable: frozen, record

The planted fault of the antenna check took out the diode beside the port buffer of ``scan_out[4]``, and on this
layout a hold buffer stands between that port and the partition's pin, so its build found no diode and stopped.
The fault now takes out every diode that the top's flow puts at the partition edges. The figures were recorded by
this run, and the clean run (R2) judges the fault again. In ``mutants/mutants.csv`` mutant 9 is proved
equivalent and replaced, and the survivors are 2, 4, 17, 28 and control mutant 98.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - T9 (release 1.0)
     - T10 (release 1.1)
   * - setup slack, slow corner
     - +2.512 ns
     - +2.382 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.091 ns
   * - top's own cell area
     - 148,986 um2
     - 156,699 um2
   * - power with the partitions, workload frame, typical corner
     - 16.96 mW over the same frame (16.95 mW over the whole run)
     - 19.06 mW
   * - static IR drop
     - 0.050%
     - 0.068%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - simulated time of the bench's runs
     - about 30.3 ms
     - about 25.9 ms

The worst setup at the slow corner is the bound on the reset port ``rst_core_n`` (10 ns to every load, the
diodes at the partition pins among them), which repair serves through a chain of about 45 buffers along the strip.
The power over the measured frame rose by 2.1 mW: 1.5 mW in the four partitions (P14), 0.44 mW in the top's own
clock tree and clock gates, and 0.10 mW in its spare flops.

Reset and scan enable trees
---------------------------

``make reset-trees`` times each tree from its root on sign-off's parasitics, one corner a session. In release 1.0
the partition's reset left the synchronizer through a chain grown by repair; in 1.1 the placement hook rebuilds it
as a tree of 481 buffers in four levels (a ``sg13g2_buf_16`` beside the synchronizer, then ``sg13g2_buf_8`` and
``sg13g2_buf_4`` at the leaves, at most eight loads a buffer), kept from repair, with the nets above the leaves
at double spacing.

.. list-table:: Partition reset (``u_reset_sync.u_bypass/X``, 3,358 ends)
   :header-rows: 1

   * - Figure
     - P13
     - P14
   * - buffers in series, at most
     - 36
     - 4
   * - insertion delay, slow corner
     - 0.603 to 6.397 ns
     - 0.867 to 1.239 ns
   * - insertion delay, fast corner
     - 0.240 to 2.504 ns
     - 0.353 to 0.555 ns
   * - worst recovery, slow corner
     - +2.469 ns
     - +7.447 ns
   * - worst removal, slow and fast corner
     - +1.157 and +0.468 ns
     - +1.272 and +0.476 ns

The partition's scan enable (3,371 ends) went from up to 10 buffers in series and 0.615 to 3.202 ns of insertion
at the slow corner to 4 and 0.843 to 1.219 ns. At the top the six reset synchronizers' outputs are trees of two
or three levels, and the APB reset, which had up to 62 buffers in series and 8.9 ns of insertion at the slow
corner, now has 3 and 0.58 to 1.35 ns. The top's scan enable is not built as a tree. It runs 6 mm from the east
edge to the partitions within the partitions' 4 ns budget, which needs the repeaters that repair puts on it, and
a tree without repeaters missed that budget by 4.8 ns at the tree stage of a first candidate. The raw reset port
``rst_core_n`` also stays with repair, since its loads lie along the strip and across the partitions.

Spare cells
-----------

The hook adds nine clusters in the partition (90 spares and 36 tie cells) and nine at the top (90 and 36), each
of 264.9 um2 and 3.7 nW of leakage at the typical corner. The specification's section Spare cells gives the mix,
the rule and the reach. The scan shift check lists the 18 spare flops of each level as left out of the chains, and
sign-off's ``structure``, ``constrained``, ``equiv``, ``rtl`` and ``lvs`` checks pass with the spares in place.

Two of the project's checks needed a change for them. The clock checks counted the open outputs of the spares as
drivers without parasitics, and now take outputs without a load as loadless, as they took input ports. The
floorplan check asked every flip-flop to be a scan cell, and now leaves out the spare flops by name.

Flow against sign-off
---------------------

The flow's own figures for ``6_final`` are those of its final report on its own extraction (the partition's hook
prints them to four places), before the ECO stage. Sign-off's are the per-corner figures of ``report.json``, which
include the paths to output ports.

.. list-table:: Partition, ns
   :header-rows: 1

   * - Figure
     - flow
     - sign-off
     - difference
   * - setup, slow corner
     - +1.6421
     - +1.6239
     - +18 ps
   * - hold, slow corner
     - +0.2658
     - +0.2872
     - -21 ps
   * - setup, fast corner
     - +2.7242
     - +2.7852
     - -61 ps
   * - hold, fast corner
     - +0.0763
     - +0.0819
     - -6 ps

The two figures outside 20 ps are on port paths: the hold at ``slot_kind[0]`` and the setup at ``scan_out[1]``.
The budgets of both count from a reference register near the mean clock arrival. OpenSTA, given sign-off's own
SPEF of the same layout, reads +0.2650 ns at ``slot_kind[0]`` and +2.2263 ns at ``scan_out[1]`` at the slow corner,
where sign-off reads +0.2872 and +2.2482 ns, so the gap lies in how the two read the reference register's clock
(record H1, section Open), not in the parasitics. On paths between registers and macros the flow lies within
18 ps of sign-off at both corners.

.. list-table:: Top, ns
   :header-rows: 1

   * - Figure
     - flow
     - sign-off
     - difference
   * - setup, slow corner
     - +2.3099
     - +2.3821
     - -72 ps
   * - hold, slow corner
     - +0.2802
     - +0.2695
     - +11 ps
   * - setup, fast corner
     - +4.1336
     - +4.1863
     - -53 ps
   * - hold, fast corner
     - +0.0922
     - +0.0906
     - +2 ps

At the top the fast setup is on the output port ``row_strobe``, a port path as above. The slow setup is the
bound from ``rst_core_n`` through its chain of about 45 buffers: OpenSTA reads that path 69 ps slower on the
flow's extraction than on sign-off's, so the difference lies in the extraction, which gives the many short nets
of the chain more capacitance than sign-off's (record H1, section Open). No option of the flow's extraction was
found that closes it.

The gaps on port paths and on the reset chain were closed later, on the same layouts (record H2).

Release 1.1 therefore meets the 20 ps bound on the paths between registers and macros at both levels, and misses
it on port paths (up to 61 ps at the partition and 53 ps at the top, the flow on the safe side) and on the top's
reset chain (72 ps, also on the safe side). Sign-off's worst hold is +0.082 ns at the partition and +0.091 ns at
the top, at the fast corner in both modes, and the flat timing check reads +0.082 ns; every hold figure at every
corner is above +0.05 ns, which the goals of both levels hold.

Not run
-------

The top's faults were judged again in run R2, not here. The flow's figures in shift mode were not compared, since
the flow times the functional mode; the ECO stage reads both modes on sign-off's parasitics and found nothing
under its margins at either level.
