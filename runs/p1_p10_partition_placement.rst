P1 to P10: partition placement
==============================

The partition was placed on its planned floorplan (1,580 x 1,260 um, four rotated banks in mirrored pairs around
two 107 um channels, logic strip along the south edge, output registers along the north edge), with the scan
flops swapped in after the floorplan and two chains stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS / TNS (ns)
     - what bound it
   * - P1
     - first placement, ANALOG_ROWS 2
     - -0.34 / -2.06
     - scan enable tree of the smallest buffers, 1.5 mm from its south pin
   * - P3
     - read registers and output registers held in regions
     - -2.15 / -25.0
     - reset tree to the north strip, 1.2 ns slews
   * - P4
     - setup repair after detailed placement
     - +1.69 / 0
     - bank read into its read data register
   * - P10
     - ANALOG_ROWS 3
     - +1.62 / 0
     - bank reads; hold before the tree -0.56 ns at the SRAM data inputs

P1 and P3 were bound by high-fanout nets, which the repair after detailed placement sizes (P4). In P10 the
worst setup paths are the banks' 7.3 ns reads into registers held at their pins::

  1.705  g_bank[3].u_sram.u_macro (1407, 827)  g_bank[3].data_q[32] (1219, 871)   232 um
  1.710  g_bank[1].u_sram.u_macro (617, 827)   g_bank[1].data_q[59] (432, 1170)   527 um

Nothing in the RTL bounds timing at placement, so no pipeline stage was added. Standard cells fill about 31% of
the free rows; the core is 72% full counting the banks.

A trial global route of P10 overflowed in 11,947 cells of the routing grid, almost all vertical on Metal2 and
Metal4, in a full-width band under every Metal5 strap pair of the logic strip. Each Metal5 strap lay on a Metal1
rail of its own net and was joined to it along its whole length, so the via stacks walled off Metal2 to Metal4
there. The same floorplan without Metal5 straps routed globally with one overflow and detailed-routed with no
violation. The straps are kept, joined to TopMetal1 alone, in the next runs.

P10 was made on the RTL before the reset synchronizers' bypass became a kit mux and before the row scheduler's
timer rule; the partition's RTL did not change otherwise.
