T2 to T4: top routed on the routed partition
============================================

T2 reran the top from synthesis on the views of P11 (the placed views of T1 carried the whole unbuffered
partition clock net on the clk_core pin, 0.50 pF, which failed pulse width at every partition). The tree clocks
the partitions' pins about 1.45 ns ahead of the top's registers, the latency that the views give.

Sign-off's electrical check then failed on the 544 column ports, which the partition pins drove straight to the
die edge, since the only rows were in the strip 1.3 mm south. T3 extends the core to the north edge and cuts rows
at the macros so that two rows remain above the partitions; port buffering puts the column buffers there, fed by
the channels' TopMetal1 pairs. Hold repair pads the column ports to the 0.1 ns margin (407 hold buffers, 67
before). T4 renames the scan port buffers with plain names, as in P11.

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
     - T4
   * - sign-off electrical
     - fail, 544 ports unbuffered
     - pass
     - pass
   * - column ports, setup slow / hold fast
     - +4.97 / +0.06 ns
     - +4.63 / +0.15 ns
     - same
   * - broadcast to u_partition3, setup slow
     - +3.17 ns
     - +3.22 ns
     - +3.26 ns
   * - global-route overflow, router violations
     - 1, 0
     - 2, 0
     - 2, 0
   * - sign-off setup / hold
     - +2.59 / +0.073 ns
     - —
     - +2.75 / +0.057 ns

T4's checks, excerpt (all groups but the simulations, power, drop and DRC)::

  PASS  parasitics, slack, electrical, clocks, routing, antenna, grid
  PASS  placement, macros, corners, sdc, constrained, exceptions, lvs
  FAIL  structure    20 unread APB inputs not listed
  FAIL  crossings    659 crossings with no entry

The last two were configuration: the entries were added at commit 574b5d3 and both checks pass on T4's layout.
VDDA and VSSA run on 20 um TopMetal1 wires, 46 um from the receiver's pins to their die pins: 0.6 mV at 12 mA
(0.05 %) and 0.6 mA/um against the technology LEF's 15 mA/um. The receiver's capture meets the view's figures at
both corners: outputs to capture registers hold +0.31 ns slow and +0.40 ns fast, rx_enable hold +1.15 and +0.17
ns. A whole DRC of the top was stopped after 1 h 46 min without a result.
