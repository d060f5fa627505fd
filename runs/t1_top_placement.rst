T1: top placement
=================

The top was placed on a die of 6,400 x 1,660 um with the four partitions R0 along the north edge (y 390 to
1,650) as hardened blocks, timed by views written from the placed partition of P4, and the receiver at (60, 40)
with a 25 um keep-out, routing obstructions over it and a clear corridor to the south edge. Synthesis gave 5,157
cells with 1,216 registers; 6,498 cells were placed, 12.2% of the core.

.. list-table::
   :header-rows: 1

   * - item
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - clk_core (group)
     - +2.04
     - —
     - +4.05
     - —
   * - broadcast and slot to u_partition0 .. 3
     - +6.47 / +6.25 / +4.14 / +2.25
     - >= +1.25
     - >= +6.47
     - >= +0.51
   * - receiver outputs to capture registers
     - +16.26
     - +1.09
     - +16.87
     - +0.77
   * - capture registers to receiver rx_enable
     - +16.77
     - +0.10
     - +17.43
     - -0.27

The 4.8 mm slot crossing to u_partition3 arrives at 6.74 ns through six inverter repeaters against 9.0 ns
required, so the repeater register that the latency plan holds in reserve is not used. Two hold misses remain
for repair after the clock tree: the lookup SRAM data inputs (-0.30 ns at slow) and rx_enable at the fast corner
(-0.27 ns). The worst clk_core path, scan_in[0] to u_partition0, is a shift path, timed in the functional mode
because the flow leaves scan_en free so that shift paths get hold repair.
