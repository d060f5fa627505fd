P11: partition routed and signed off apart from mutants
=======================================================

P11 is the partition of commit 2242f32 (RTL of fbc7371, ANALOG_ROWS 3) from synthesis to GDS, six threads, then
the full sign-off run (``signoff run signoff/column_partition.toml``).

Global routing first failed on the plan's power grid (P10). With the Metal5 straps mid-row and joined to TopMetal1
alone, the router's Metal2 capacity rose from 106,970 to 141,966 tracks and global routing had 14 overflows, all
where the column bus crosses a TopMetal1 strap pair in the north strip. Reading the capacities again before global
routing and keeping more horizontal tracks (Metal3 reserve 0.3 to 0.15, Metal5 0.15 to 0.1) left none.

.. list-table::
   :header-rows: 1

   * - figure
     - P10
     - P11
   * - global-route overflow
     - 11,947
     - 0
   * - clock skew (tree report)
     - 703 ps
     - 221 ps (latency 1.30 to 1.52 ns)
   * - router violations, antenna
     - —
     - 0, 0 (2 diodes)
   * - setup, slow
     - +1.62 ns (placed)
     - +1.619 ns
   * - hold, fast
     - -0.56 ns (before the tree)
     - +0.044 ns
   * - hold buffers
     - —
     - 208

The first tree reported ``Latency 842.6 - 1545.9 ps, skew 703.3 ps``; with -max_skew 0.2 and clusters of eight it
reported ``Latency 1296.5 - 1517.8 ps, skew 221.4 ps``. Hold repair then needed 208 buffers, not the 2,200 delay
cells that the plan expected: with a bounded tree the banks' clock pins are not late against the packer.

A first parasitics check left 8 of 13,884 loaded nets unannotated, all at the scan port buffers, whose names
(``scan_out[0]_buffer``) the extractor's reader takes for bus bits. They are renamed with underscores after
detailed placement; the layout did not change.

Sign-off, excerpt of the report::

  PASS  slack        setup +1.619 ns (slow), hold +0.044 ns (fast)
  PASS  clocks       port skew 0.076 ns, clock slew 57 ps, clock_skew_ns 0.149
  PASS  drc, lvs     0 markers, main and extra rules; LVS clean
  PASS  power, ir    2.921 mW; drop VDD 0.027 %, VSS 0.031 % (limit 1 %)
  PASS  coverage     lines 93.4 %, branches 91.8 %
  FAIL  mutants      24 of 30 (limit 85 %), control 12 of 20 (limit 70 %)
  FAIL  record       no row for column_partition in runs/signoff.csv

The mutant survivors lie in the analog entries' allocation and release, one bank address bit, the write grant,
the pixel capture's row register, the reset synchronizer's first stage and an entry's clock gate: the workload run
does not see them at the partitions' outputs. They need better tests, listed as pending. Density rules and metal
fill were not checked.
