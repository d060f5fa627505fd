S1: first synthesis and the number of analog row entries
========================================================

Both levels were synthesized at the slow corner (1.08 V, 125 C, 10 ns on clk_core) with the technology LEF, so
that no wire-load model applied, and with every register kept as written. The partition was synthesized with
one, two and three analog row entries by a scratch copy of the package. Counts include the four frame-buffer
SRAMs of a partition; the top's count is its standard cells, with the partitions and the receiver as black boxes
and the two lookup SRAMs left out.

.. list-table::
   :header-rows: 1

   * - ANALOG_ROWS
     - partition cells
     - without buffers
     - registers
     - four partitions and top
   * - 1
     - 4,559
     - 4,225
     - 2,228
     - 23,386
   * - 2
     - 6,674
     - 6,186
     - 3,360
     - 31,846
   * - 3
     - 8,863
     - 8,221
     - 4,492
     - 40,602

The top's own logic is 2,736 cells (774 registers) and the DSI receiver 2,414, 5,150 in all. The rule of the
plan sets ANALOG_ROWS to whichever of 2 and 3 brings the total nearest 69,000, which is 3. One entry would miss
the 120 Hz rate by the plan and is not a candidate.

The design is smaller than the plan's 14,000 cells a partition and 13,000 at the top. An entry is a shift
register that takes one code a kept pixel and is clocked through a clock gate, so it has no write decode and
costs about 2,150 cells, not 3,900. The frame-buffer bit masks are tied, so only the data and address inputs of
the banks need hold delay cells, which come in layout and are not in these counts. Nothing was added to reach the
planned size.

The worst estimated path of the partition is a bank read (7.28 ns access at the slow corner) into its read data
register, with 2.18 ns of slack; the top's worst is 3.77 ns of slack on clk_core.
