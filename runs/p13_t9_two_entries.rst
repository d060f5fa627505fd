P13 and T9: two analog entries, the outline of 1,642 um, and sign-off at both levels
==================================================================================

Design review L4 set ``ANALOG_ROWS`` to 2 (commit 3ca8576), the second RTL freeze. Both levels were laid out again
from synthesis with the flow unchanged, and the outline was derived again from the routed levels.

P13: the partition at two entries
---------------------------------

Commit 3ca8576, then sign-off on commit e633d0f, whose ECO stage copies the layout unchanged. Synthesis gives 6,668
cells (8,871 with three entries). The partition keeps its outline of 1,580 x 1,260 um, and its cells fall from
370,400 to 284,284 um2 (68.2% of the core with the banks).

``signoff run -j 7 signoff/column_partition.toml --record`` (29 minutes), excerpt::

  PASS  slack        36 of 36 items passed
  PASS  coverage     3 of 3 items passed
          note: lines: 100.0% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  SIGNOFF PASS column_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

The worst hold is +0.0037 ns at the fast corner, on a frame-buffer data input (``A_DIN[41]`` of bank 1), against
+0.044 ns in P11. The flow repairs hold with a margin of 0.1 ns on its own parasitics, and sign-off's extraction
reads the path 0.1 ns faster. It passes, and the ECO stage finds no violation to repair; a wider margin is left
for the next layout of the partition.

T9: the top on 6,400 x 1,642 um
-------------------------------

The routed levels give 1,340,069 um2 in each partition with its banks, 148,986 um2 of the top's cells and
165,454 um2 of the lookup SRAMs and the PHY, 5,674,716 um2 in all, so ``H`` = 5,674,716 / (0.54 x 6,400) = 1,642.0
um (commit 852fee0). The floorplan script places the partitions 0.66 um above a row boundary at y 371.1, 10.9 um
below the north edge, and the power grid closes at the first attempt. The top strip is 361 um tall. From
synthesis to GDS the top takes under two minutes. The router's DRC count is 0.

The first sign-off of T9, before the partition was recorded, read the partitions flat in the top's DRC, since
the partition's verdict was then FAIL on its record check alone: the deck's extra rules ran for over an hour
and the run was stopped. With P13 recorded, the partitions are black boxes again.

``signoff run -j 12 signoff/pyrenees_tcon.toml --record`` on commit e633d0f (19 minutes), excerpt::

  PASS  slack        42 of 42 items passed
  PASS  mutants      3 of 3 items passed
  PASS  ir           4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS pyrenees_tcon: 32 passed; not applicable: frozen, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - T8 (three entries, 1,741 um)
     - T9 (two entries, 1,642 um)
   * - top verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - setup slack, slow corner
     - +1.996 ns
     - +2.512 ns
   * - hold slack, fast corner
     - +0.078 ns
     - +0.086 ns
   * - static IR drop (VDD)
     - 0.068%
     - 0.050%
   * - power, workload run
     - 17.87 mW
     - 16.95 mW
   * - mutants caught, all and control
     - 24 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - line and branch coverage
     - 98.5%, 95.0%
     - 98.5%, 95.2%
   * - die area
     - 11,142,400 um2
     - 10,508,800 um2

ECO stage
---------

Commit e633d0f adds the ECO stage (flow/eco). On P13 and T9 it reads sign-off's slow and fast parasitics, finds
no setup, hold, slew, capacitance or fanout violation in either mode, and copies the layouts unchanged
(build/NAME/excerpts/eco.log)::

  eco: before func_fast  setup    2.660  hold    0.004
  eco: before failing: setup 0, hold 0, slew 0, capacitance 0, fanout 0
  eco: no violation on the sign-off parasitics, so the stage changed nothing

On copies damaged on purpose (five delay cells before the worst setup endpoint, four hold delays replaced by
buffers) the round repaired every miss: partition setup from -1.338 to +0.209 ns and fast hold from -0.112 to
+0.094 ns (72 cells changed, 75 nets rerouted, no routing violation), top setup from -1.695 to +1.108 ns and fast
hold from -0.115 to +0.082 ns. Sign-off's timing, routing and equivalence passed on the repaired copies; its DRC
and LVS were run on the repaired partition only.

Not run here
------------

The stage's slew, capacitance and fanout repair was not exercised by a damaged copy, and it reads only the slow
and fast corners.
