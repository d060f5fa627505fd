Integration notes
=================

Pyrenees-TCON is delivered as one hard block, ``pyrenees_tcon``, 6,400 um wide
and 1,642 um tall (10,508,800 um2), the outline set at RTL freeze from 54%
utilization. It
contains four placed copies of the hardened ``column_partition``, the PHY
macro ``dphy_rx`` and the lookup SRAMs. It is built in the IHP SG13G2 PDK for a
100 MHz core clock. The ports and registers are specified in the interface
document, and the floorplan, clocks and resets in the specification.

Views handed over
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - ``pyrenees_tcon`` with the partitions and SRAMs merged, and
       ``column_partition`` alone. The PHY appears only as its outline, and
       its layout is merged by the integrator.
   * - LEF
     - abstracts of ``pyrenees_tcon`` and ``column_partition``, with pins,
       supply straps and obstructions
   * - Liberty
     - timing views of ``pyrenees_tcon`` and ``column_partition`` at slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - routed Verilog netlists of both levels, with scan chains stitched
   * - SPEF
     - extracted parasitics of both levels, per corner
   * - SDC
     - constraints of both levels for modes ``func`` and ``shift``
   * - PHY views
     - ``dphy_rx`` LEF, Liberty at slow, typical and fast, and its
       behavioural model. These are written by the project from the
       requirements' figures and stand in for the PHY vendor's views.
   * - north pin order
     - the 544 north pins, west to east, with their x positions and layer,
       generated from the placed design for the driver-strip team
   * - budgets
     - port budgets of both levels (specification, section Port budgets of
       the partition, and the interface document, section Top-level ports)

The SRAM views are the PDK's own and are not handed over. The views are
built by the project's Makefile from a clean checkout.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Net
     - Voltage
     - Connection
   * - ``VDD``
     - 1.2 V
     - TopMetal2 straps, 10 um wide, running east-west over the whole die.
       Connect both ends of every strap at the east and west die edges. The
       SRAMs' ``VDDARRAY!`` is joined to ``VDD`` inside the block.
   * - ``VSS``
     - 0 V
     - TopMetal2 straps interleaved with ``VDD``, connected the same way
   * - ``VDDA``
     - 1.2 V, 12 mA
     - PHY analog supply, TopMetal1 pin 20 um wide on the south edge at x 160
       to 180
   * - ``VSSA``
     - 0 V
     - PHY analog ground, TopMetal1 pin 20 um wide on the south edge at x 360
       to 380

``VDDA`` and ``VSSA`` never join the core grid inside the block and must be
supplied from the DSI pad ring's analog supply. The block's IR-drop budget is
2% of the supply at the top level and 1% inside each partition. The chip's
grid must hold its own drop to the block's strap ends within what remains of
the chip's budget. The block uses every layer up to TopMetal2, so the chip
routes nothing over it.

Clocks and resets to provide
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Port
     - Frequency
     - Requirement
   * - ``clk_core``
     - 100 MHz
     - runs whenever ``rst_core_n`` is asserted or released, 25 MHz in shift
   * - ``clk_apb``
     - 25 MHz
     - runs whenever ``rst_apb_n`` is asserted or released, also in shift
   * - ``clk_scan``
     - 25 MHz
     - test clock, used only with ``scan_mode`` = 1
   * - ``rst_core_n``, ``rst_phy_n``, ``rst_apb_n``
     -
     - active low, asynchronous to every clock, each asserted for at least
       400 ns, alone or together in any order

The three functional clocks are asynchronous to each other and need no phase
relation. The byte clock comes from the PHY, whose clock lane must run in
continuous clock mode. The D-PHY lanes (``dphy_clk_p``, ``dphy_clk_n``,
``dphy_d0_p``, ``dphy_d0_n``, ``dphy_d1_p``, ``dphy_d1_n``) connect directly to
the DSI pads, which must lie within 600 um of the block's southwest corner.

``scan_mode`` and ``scan_en`` are 0 in functional operation. After a core reset
the block resends its configuration and starts displaying at the next VSYNC
start. Software polls ``STATUS.core_in_reset`` before it accesses core-side
registers or the lookup.

The lookup tables are not reset and start undefined. Software loads the
shadow table (all 256 entries), writes ``CONTROL.swap``, and waits until
``STATUS.swap_pending`` is 0. The hardware then copies the new table into the
other SRAM, so one load suffices.

Port timing
-----------

The column buses (``col*``) have an output delay budget of 3.5 ns and the row
port (``row_*``) of 5.0 ns, both on ``clk_core``. APB has input and output
delays of 18 ns on ``clk_apb``. The budgets count from the mean clock arrival
at the block's registers. Each column port is driven straight from an output
buffer of its partition, 10 um below the die edge, with no buffer at the top.
The row and column drivers must latch on the same ``clk_core`` edge, because
``row_strobe`` and every ``colN_latch`` of a slot are in the same cycle. Pin
positions are given in the specification, section Pins.

Scan
----

The block has 11 scan chains on ``scan_in[10:0]`` and ``scan_out[10:0]``. Bits
0 to 7 are the partitions' chains and bit 8 the top's core chain, all on
``clk_core``. Bit 9 is the byte domain on ``clk_scan`` and bit 10 the APB
registers on ``clk_apb``. In shift, ``scan_mode`` and ``scan_en`` are 1, the
reset ports are held high, and all three clocks run at 25 MHz. Each chain is
in one clock domain, so no chain needs a lock-up latch. Only the shift mode
is constrained and signed off. Shifting destroys the contents of the lookup
tables and the frame buffer, so software reloads the lookup after any scan
test.

Sign-off state
--------------

No level of the block has been signed off yet. The state of every sign-off
check at hand-over is recorded here.
