Integration notes
=================

Pyrenees-TCON is delivered as one hard block, ``pyrenees_tcon``, 6,400 um wide
and 1,642 um tall (10,508,800 um2), the outline set at RTL freeze from 54%
utilization. It
contains four placed copies of the hardened ``column_partition``, the PHY
macro ``dphy_rx`` and the lookup SRAMs. It is built in the IHP SG13G2 PDK for a
100 MHz core clock. The ports and registers are specified in the interface
document, and the floorplan, clocks and resets in the specification.

Release 1.5
-----------

Release 1.5 changes what the receiver does at a burst's end. The PHY presents
the whole bytes of each burst's HS-trail while ``rx_active`` is still 1, and
release 1.4 parsed them as link data: every burst with an EoTp set
``ecc_error`` or ``ecc_corrected``, a cut line could show trail bytes as gray
levels, and a header cut short could be completed from the trail into a line
start. Release 1.5 delays each lane by 8 byte clocks and drops the trail, so a
burst ends at its last data byte. It needs ``rx_active`` to fall within 8 byte
clocks of a lane's last data byte (section Clocks and resets to provide). A
line start reaches its line time 8 byte clocks (160 ns) later than in release
1.4, and a header that ends on the lanes shortly before the core applies a
``DSI_CONFIG`` write can be judged by the new values (interface document,
section Transfers).

A line that arrives a few cycles before a held line start or the timer's
expiry no longer loses its analog entry, which in release 1.4 left every
second row of later frames without analog codes until ``rst_core_n``. A reset
of the APB or the core domain inside a register transfer no longer corrupts a
register or a lookup entry of the other domain. ``clk_core`` and ``clk_apb``
must both run while either ``rst_core_n`` or ``rst_apb_n`` is asserted, and
a reset pulse must be at least 400 ns long, as before. ``ID`` reads
0x5459_4E05.

The partition's layout is release 1.4's (its final DEF has the same content),
and the top is laid out again from synthesis on release 1.4's floorplan,
trees and ECO rounds. The outline, the pins, the north pin order and the power
hook-up are unchanged. The top's spare cells are placed again and
``doc/spare_cells.csv`` lists them. ``make signoff`` builds and checks release
1.5. The partition is signed off, but the top's sign-off ends open on one
item, its mutant score (section Sign-off state), so ``make signoff`` writes no
hand-off. Earlier releases are built from their own commits (README, section
Releases).

Release 1.4
-----------

Release 1.4 changes what a host sees of cut packets. A burst that ends inside
a long packet that is not a pixel line of this display (another virtual
channel, another data type, or this display's type with a word count other
than 640) drops that packet at the cut and pads nothing, so the next burst is
received from its first header however soon it starts. Releases 1.0 to 1.3
padded every cut packet with a word count of 640 at the link rate and dropped
any burst that started within those 6.4 us, which on a link shared with a
second display or a metadata stream cost this display a line start and a line.
A PHY reset inside such a packet no longer holds off the next VSYNC start. A
cut pixel line of this display is padded as before, and only the packets whose
header completes during that padding are dropped.

``DSI_CONFIG`` is judged at each packet header on the byte side, from a copy
that the core sends there. A header that completes 12 byte clocks (240 ns) or
more after the core applies a write is judged by the new values, and an
earlier one by the old or the new values as a whole (interface document,
section Transfers). After ``rst_phy_n`` the receiver takes no header until the
core has sent the register again, about 10 byte clocks after the core sees the
reset end. ``ID`` reads 0x5459_4E04.

The partition's layout is release 1.3's (its final DEF has the same content),
and the top is laid out again from synthesis on release 1.3's floorplan,
trees and ECO rounds. The outline, the pins, the north pin order and the power
hook-up are unchanged. The top's spare cells are placed again and
``doc/spare_cells.csv`` listed them. Release 1.4 is built from its own commit.
Its partition was signed off, but its top's sign-off ended open on one item,
its mutant score, which the sign-off command's proof limit decided, so
``make signoff`` wrote no hand-off for it (records V1 and R7).

Release 1.3
-----------

Release 1.3 is laid out again from synthesis at both levels. The top's RTL
takes release 1.2's change, so ``STATUS.truncated`` is set only for a pixel
line that was accepted and cut short, and ``ID`` reads 0x5459_4E03, whose low
byte is the revision (0x01 in releases 1.0 and 1.1, 0x02 in release 1.2). A
driver that must know whether other packets cut short set ``truncated`` reads
the revision.

The layout is changed against crosstalk: clock nets at twice the spacing at
both levels, a transition limit of 0.75 ns in every mode, the nets that come
near their glitch bar routed at twice the spacing, and buffer trees for the
top's ``scan_en``, ``scan_mode`` and ``rst_core_n``. The outline, the pins,
the north pin order and the power hook-up are those of release 1.2. The spare
cells of both levels are placed again with the layouts, and
``doc/spare_cells.csv`` lists them. ``make signoff`` builds and signs off
release 1.3 and ``make handoff`` writes its views into ``build/handoff``.
Release 1.2 is built from its own commit.

Views handed over
-----------------

``make handoff`` writes the views below into ``build/handoff``, one folder for
each level and one for the PHY. It reads the parasitics and slacks of the
sign-off run of the same layouts, so it follows ``make signoff``. It stops
when either level's sign-off report was made from another layout, or the top's
from other partition views. In the names,
``CORNER`` is ``slow_1p08V_125C`` (1.08 V, 125 C), ``typ_1p20V_25C`` (1.20 V,
25 C) or ``fast_1p32V_m40C`` (1.32 V, -40 C), and ``MODE`` is ``func`` or
``shift``.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - File
     - Contents
   * - ``pyrenees_tcon/pyrenees_tcon.gds``
     - the top with the four partitions and the lookup SRAMs merged. The PHY
       is an empty cell, and its layout is merged by the integrator.
   * - ``column_partition/column_partition.gds``
     - the partition alone
   * - ``pyrenees_tcon/pyrenees_tcon.lef``,
       ``column_partition/column_partition.lef``
     - abstracts with pins and antenna figures, every layer in use obstructed
       over the outline
   * - ``pyrenees_tcon/pyrenees_tcon_CORNER.lib``
     - timing view of the top in mode ``func``
   * - ``column_partition/column_partition_CORNER.lib``
     - timing view of the partition, the one that the top was built and signed
       off with
   * - ``pyrenees_tcon/pyrenees_tcon.v``,
       ``column_partition/column_partition.v``
     - routed netlists with the scan chains stitched. The top instantiates
       ``column_partition``, ``dphy_rx`` and the SRAMs as cells.
   * - ``pyrenees_tcon/pyrenees_tcon_CORNER.spef``,
       ``column_partition/column_partition_CORNER.spef``
     - extracted parasitics of each level's own nets
   * - ``pyrenees_tcon/pyrenees_tcon.MODE.sdc``,
       ``column_partition/column_partition.MODE.sdc``
     - constraints of each mode, which read no other file
   * - ``dphy_rx/dphy_rx.lef``, ``dphy_rx/dphy_rx_CORNER.lib``,
       ``dphy_rx/dphy_rx_model.sv``
     - the PHY's views, written by the project (section PHY views)
   * - ``north_pins.csv``
     - the 544 north pins in the driver strip's column order (section Pins)
   * - ``spare_cells.csv``
     - every spare cell of both levels with its cell, cluster and place
       (section Spare cells)

``make handoff-north-pins`` and ``make handoff-spare-cells`` write the two
tables alone. The SRAM views are the
PDK's own and are not handed over.

Each level's SPEF is sign-off's extraction of its routed layout, made once with
the PDK's rules file ``IHP_rcx_patterns.rules``, which has one process model,
and with via resistances of 22 ohm a contact, 20 ohm a cut on Via1 to Via4,
4 ohm on TopVia1 and 2.2 ohm on TopVia2. The three corner files are that one
extraction. They differ only in the capacitance unit of their header, 1.12 pF
at slow, 1 pF at typical and 0.88 pF at fast, so every capacitance is scaled by
12% and resistance is the same at every corner. The top's file holds the top's
nets alone, and each partition instance takes the partition's file. The handed
netlists keep the antenna diodes, whose pins the SPEF names and sign-off times,
and leave out the filler cells.

The top's Liberty is written from its routed database, one corner in a session
of its own, with that corner's SPEF, the partition's view and the SRAM and PHY
views of the corner, and the ``func`` constraints without their driving cells,
which a timing model would otherwise count into every arc. The model leaves out
exceptions with ``-to`` or ``-through``, the bounds on the clock crossings
among them, so it is tighter than the block on those paths. The partition's
Liberty is the flow's own view, written the same way from its routed database
after an extraction with the same rules and cut resistances, scaled for its
corner as sign-off scales its own. That extraction is the router's: on the top
it gave the median net of about 1 fF 14% more capacitance than sign-off's, and
the median net over 30 fF within 0.3% (record H2). Views written the same way from sign-off's
parasitics differed from these at the smallest load of each table by a median
of 0.5 ps at the fast corner and 2.4 ps at the slow one, and by at most 18 ps,
on the clock's minimum period (record H2).

Each mode's SDC is written by the timer from the project's constraints, read on
the routed netlist with the libraries and parasitics of all three corners. The
port budgets are plain numbers against a reference pin, the clock pin of the
register nearest the mean clock arrival at every corner, so that the file reads
no other file. Sign-off picks that register at each corner apart, and on the
partition of run P13 the two choices were 14 ps apart in latency at the slow
corner. The driving cells name no library, so each corner takes its own
``sg13g2_buf_4``.

``make handoff`` then reads each SDC back with the handed netlist, SPEF and
views alone, in a fresh OpenSTA session for each mode and corner, and fails
where the worst setup or hold slack differs from sign-off's by more than
20 ps. In run R2 (release 1.1) all 24 slacks of both levels agreed within
1.4 ps.

Pins
----

Every signal pin is on the die edge, and the LEF abstract gives its place.

.. list-table::
   :header-rows: 1
   :widths: 10 30 18 42

   * - Edge
     - Pins
     - Layer
     - Order
   * - north
     - 544 column-bus outputs, ``col0_`` to ``col3_``
     - Metal4, 0.3 um wide
     - the driver strip's column order, given by the pin table
   * - west
     - 13 row-port outputs, ``row_``
     - Metal3
     - from the south: ``row_addr[0]`` to ``[8]``, ``row_kind[0]``, ``[1]``,
       ``row_line``, ``row_strobe``
   * - south
     - 6 D-PHY lane inputs, ``dphy_``
     - Metal2, 0.3 um wide
     - x 246.24 to 294.24 at a 9.6 um pitch: ``clk_p``, ``clk_n``, ``d0_p``,
       ``d0_n``, ``d1_p``, ``d1_n``
   * - south
     - ``VDDA``, ``VSSA``
     - TopMetal1, 20 um wide
     - x 160 to 180 and 360 to 380
   * - east
     - 115: APB, clocks, resets and scan
     - Metal3
     - from the south: scan chains, ``scan_en``, ``scan_mode``, clocks and
       resets, APB

Over each partition the 136 pins of its bus stand straight above the
partition's own pins, from ``colN_data[0]`` to ``[127]``, then ``colN_beat[0]``
to ``[3]``, ``colN_kind[0]`` and ``[1]``, ``colN_valid`` and ``colN_latch``,
with partition 0 at the west. Partition ``N`` drives panel columns ``160N`` to
``160N + 159``. The pin table ``north_pins.csv`` is generated from the final
DEF and committed beside this document. It has one row for each pin, west to
east, with the columns below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``column``
     - place in the driver strip's order, 0 at the west
   * - ``pin``
     - port name
   * - ``partition``
     - instance that drives it, ``u_partition0`` to ``u_partition3``
   * - ``bus``, ``bit``
     - bus and bit index, empty for ``colN_valid`` and ``colN_latch``
   * - ``x_um``
     - centre of the pin from the die's west edge
   * - ``layer``, ``width_um``
     - layer and width of the pin

The generator fails, and writes no table, where the order on the die differs
from the one above. Sign-off compares the committed table with one written
from the layout that it judges.

PHY views
---------

The project writes the views of ``dphy_rx`` from the requirements' figures,
and they stand in for the PHY vendor's views. ``make phy-views`` writes them
again (``flow/top/write_phy_views.tcl``), and sign-off compares the committed
files with a copy that ``make handoff-phy-views`` writes before each run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - How the views carry it
   * - 420 x 260 um
     - the LEF's size, and the Liberty's area of 109,200 um2
   * - byte interface on the north side
     - 25 pins on Metal2 along the north edge at a 4.8 um pitch (``rx_data``,
       ``rx_valid``, ``rx_active``, ``rx_sync``, ``rx_enable``, ``byte_clk``),
       with the lanes on Metal2 and the supplies on TopMetal1 along the south
       edge, and every layer obstructed elsewhere
   * - data changing 0.6 to 2.0 ns after the byte clock rises
     - two rising-edge arcs from ``byte_clk`` on every PPI output, 2.0 ns and
       0.6 ns, under complementary conditions, because the timer keeps only
       one of two equal arcs. The model changes its outputs 1.0 ns after the
       byte clock rises.
   * - control inputs 1.5 ns setup and 0.5 ns hold
     - setup and hold checks on ``rx_enable`` against the rising ``byte_clk``
   * - ``VDDA`` and ``VSSA``, 1.2 V and 12 mA
     - the LEF's supply pins and the Liberty's power and ground pins. No view
       carries the current, which the project's supply-drop check takes as
       12 mA.

The figures are the same at every corner, so the constraints give ``u_dphy``
the 10% derates of a block with typical views only. The model is behavioural:
it receives the lanes' bits on both clock edges, hunts for the sync byte and
delivers one byte a lane per byte clock.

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
     - TopMetal2 straps, 10 um wide, running east-west over the whole die,
       alternating with ``VSS`` every 40 um. Connect both ends of every strap
       at the east and west die edges. Inside the block they join the
       partitions' TopMetal1 straps and the strip's own grid. The SRAMs'
       ``VDDARRAY!`` is joined to ``VDD`` inside the block.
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

``VDDA`` and ``VSSA`` run from the PHY's south pins to their die pins as
TopMetal1 wires of their own, 20 um wide and about 40 um long, through the
corridor below the PHY. They never join the core grid inside the block and
must be supplied from the DSI pad ring's analog supply. Their drop is 0.084%
of 1.2 V for both nets together, against 2% allowed, and their current density
4% of the technology LEF's DC limit (run T9, the project's own check).

The core IR-drop limit of 3% of the supply per rail is shared as 1% (12 mV)
inside each partition and 2% (24 mV) at the top, because the drops of the two
levels add. Sign-off measured 0.054% in the partition (run P13) and 0.050% at
the top (run T9). The chip's grid must hold its own drop to the block's strap
ends within what remains of the chip's budget. The block uses every layer up
to TopMetal2, so the chip routes nothing over it.

PHY keep-out and corridor
-------------------------

``u_dphy`` stands at x 60 to 480 and y 40 to 300 um (R0). Its 25 um halo, x 35
to 505 and y 15 to 325, holds no cell, and no signal is routed over the macro.
The corridor between the PHY and the south edge, x 60 to 480 and y 0 to 40,
holds no cell and no east-west wiring on Metal3 and Metal5, and carries only
the six lane nets and ``VDDA`` and ``VSSA`` straight south. Run T9 found
nothing inside the keep-out (the project's own check). The DSI pads must stand
within 600 um of the block's southwest corner, and the chip adds no wiring of
its own in the corridor.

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
     - runs whenever ``rst_core_n`` or ``rst_apb_n`` is asserted or
       released, 25 MHz in shift
   * - ``clk_apb``
     - 25 MHz
     - runs whenever ``rst_apb_n`` or ``rst_core_n`` is asserted or
       released, also in shift
   * - ``clk_scan``
     - 25 MHz
     - test clock, used only with ``scan_mode`` = 1
   * - ``rst_core_n``, ``rst_phy_n``, ``rst_apb_n``
     -
     - active low, asynchronous to every clock, each asserted for at least
       400 ns, alone or together in any order

The 400 ns cover the slowest clearing step of each reset, the APB side seeing a
core reset and ending its open handshake (160 ns), with margin (specification,
section Minimum reset lengths). Each reset clears its own domain alone, and no
port accepts a transfer while the logic behind it is in reset.

The three functional clocks are asynchronous to each other and need no phase
relation. The byte clock comes from the PHY, whose clock lane must run in
continuous clock mode. The receiver drops each burst's HS-trail bytes, which
the PHY presents while ``rx_active`` is still 1. It needs ``rx_active`` to fall
within 8 byte clocks of a lane's last data byte, which D-PHY's limits on the
trail and on the return to LP-11 give at 400 Mb/s (6 whole trail bytes at
most). The D-PHY lanes (``dphy_clk_p``, ``dphy_clk_n``,
``dphy_d0_p``, ``dphy_d0_n``, ``dphy_d1_p``, ``dphy_d1_n``) connect directly to
the DSI pads, which must lie within 600 um of the block's southwest corner.

The block has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0 and
the clocks run at the rates above. In ``shift``, both are 1, the byte domain
takes ``clk_scan`` in place of the PHY's byte clock, the reset ports are held
high, and every chain shifts at 25 MHz (section Scan). Each mode has its own
SDC in the hand-off.

After a core reset the block resends its configuration and starts displaying
at the next VSYNC start. Software polls ``STATUS.core_in_reset`` before it accesses core-side
registers or the lookup. After ``rst_core_n`` and ``rst_apb_n`` overlap, the
block comes up idle on table 0 with every register at its reset value, so
software writes the registers again and loads and swaps the lookup again.

The lookup tables are not reset and start undefined. Software loads the
shadow table (all 256 entries), writes ``CONTROL.swap``, and waits until
``STATUS.swap_pending`` is 0. The hardware then copies the new table into the
other SRAM, so one load suffices.

Budgets
-------

The top's port budgets below hold in both modes, except where a mode is named.
They count from the mean clock arrival at the block's registers, and the handed
SDC gives them against the clock pin of the register nearest that mean. Every
output drives 10 fF, and every digital input is driven by an
``sg13g2_buf_4``.

.. list-table:: ``pyrenees_tcon``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``col*``
     - ``clk_core``
     -
     - 0.0 to 3.5 ns
   * - ``row_*``
     - ``clk_core``
     -
     - 0.0 to 5.0 ns
   * - ``apb_*``
     - ``clk_apb``
     - 0.0 to 18.0 ns
     - 0.0 to 18.0 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk_core``
     - 0.0 to 2.0 ns, 8.0 ns in ``shift``
     - the same
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_byte``, ``clk_scan`` in ``shift``
     - 0.0 to 4.0 ns, 8.0 ns in ``shift``
     - the same
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``clk_apb``
     - 0.0 to 8.0 ns
     - the same
   * - ``rst_core_n``, ``rst_phy_n``, ``rst_apb_n``
     - their own domain's
     - 10 ns from the port to the synchronizers, no hold check, held high in
       ``shift``
     -

The scan ports get a fifth of their chain clock's period. The row and column
drivers must latch on the same ``clk_core`` edge, because ``row_strobe`` and
every ``colN_latch`` of a slot are in the same cycle. Each column port is
driven by the top's port buffer and its hold buffers, in the two rows between
the partition and the north edge.

The partition's budgets follow from the top's floorplan. The broadcast and slot
command registers sit at the east boundary of the top's west end, about
x 1,300 um, and the partitions' input pins near the middle of their south
edges, so the crossing to ``u_partition3`` is about 4.4 mm. The budget assumes
4.8 mm and gives the top 6.5 ns of the 10 ns period for it. In ``func``, on
``clk_core``:

.. list-table:: ``column_partition``
   :header-rows: 1
   :widths: 32 18 18 32

   * - Ports
     - Input delay
     - Output delay
     - Reason
   * - ``pix_*``, ``slot_*``, ``partition_index``
     - 0.0 to 6.5 ns
     -
     - the top's crossing, which leaves 3.2 ns to the input register
   * - ``col_*``
     -
     - 0.0 to 4.0 ns
     - the top's 3.5 ns and 0.5 ns for its port buffer and at most 20 um of
       wire above the partition
   * - ``entry_overrun``, ``slot_miss``
     -
     - 0.0 to 6.5 ns
     - they cross back to the top's status registers, as far as the broadcast
   * - ``scan_en``
     - 0.0 to 4.0 ns
     -
     - a buffer tree from the east edge, over up to 6.2 mm
   * - ``scan_in``, ``scan_out``
     - 0.0 to 6.5 ns, 20.0 ns in ``shift``
     - the same
     - the crossing, and half of the 40 ns period in ``shift``
   * - ``rst_core_n``
     - 5.0 ns on its wire, no hold check
     -
     - it enters only the partition's reset synchronizer

In ``shift`` the partition's functional ports keep their ``func`` budgets. The
top's own timing against the partition's view reads +3.338 ns of setup slack
on the broadcast to ``u_partition3`` at the slow corner (run T9).

Each partition builds its own ``clk_core`` tree, whose insertion from the
partition's ``clk_core`` pin to its registers is 1.27 to 1.53 ns at the slow
corner (run P13). The partition's timing view carries it as
the clock pin's insertion delay. The top's tree clocks each
partition's ``clk_core`` pin about 1.45 ns ahead of the top's own registers,
so that both levels' registers see the clock together (run T2, and every later
top).

Scan
----

The block has 11 scan chains on ``scan_in[10:0]`` and ``scan_out[10:0]``. Bits
0 to 7 are the partitions' chains and bit 8 the top's core chain, all on
``clk_core``. Bit 9 is the byte domain on ``clk_scan`` and bit 10 the APB
registers on ``clk_apb``. All of them enter and leave on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - ``scan_in`` / ``scan_out`` bit
     - Clock in shift
     - Cells
   * - ``2p + j`` (``p`` = 0 to 3, ``j`` = 0, 1)
     - ``clk_core``
     - 1,680 in each chain, through partition ``p``
   * - 8
     - ``clk_core``
     - 624, top core logic
   * - 9
     - ``clk_scan``
     - 391, byte domain
   * - 10
     - ``clk_apb``
     - 207, APB registers

The lengths are those of run T9 on the partitions of run P13 (the project's
scan shift check). In shift, ``scan_mode`` and ``scan_en`` are 1, the
reset ports are held high, and all three clocks run at 25 MHz. Each chain is
in one clock domain, so no chain needs a lock-up latch. Only the shift mode
is constrained and signed off. Shifting destroys the contents of the lookup
tables and the frame buffer, so software reloads the lookup after any scan
test.

Spare cells
-----------

Both levels carry spare cells for a later fix in the metal and via layers
(specification, section Spare cells). Each cluster holds an inverter, a
buffer, a NAND2, a NOR2, an AND-OR, an OR-AND-invert, a 2:1 mux, a clock gate
and two flops with reset, with three tie-low cells and one tie-high cell for
their inputs. The partition has nine clusters, so each partition instance
brings 90 spares, and the top has nine clusters of its own along the strip.
``doc/spare_cells.csv`` lists every one with its cell, cluster and place in
its level's own coordinates, and ``make handoff`` writes the same table from
the layouts it hands over.

Every spare input is tied, the flops' resets are held inactive through a
tie-high cell, and every output is open. The spare flops are clocked by their
level's ``clk_core`` tree and are on no scan chain. The clock gate's clock is
tied low. The names start with ``spare_`` and the cluster (``spare_c04_mux2``),
and the cells are in the handed netlists, abstracts and GDS. A fix takes a
spare by breaking its input from the tie net and routing the changed nets
alone.

Antennas
--------

The handed abstracts carry antenna figures, written by the router from the
routed layout. The partition's abstract, the one that the top is built with,
carries them on every signal pin.

.. list-table:: ``column_partition`` abstract
   :header-rows: 1
   :widths: 18 10 72

   * - Pins
     - Count
     - Antenna figures
   * - inputs
     - 41
     - ``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA``, and the partition's own
       worst ratios ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR`` and
       ``ANTENNAMAXCUTCAR``, on every pin. ``ANTENNAPARTIALMETALAREA`` on 34
       of them, and ``ANTENNADIFFAREA`` on ``scan_in[0]``, ``slot_row[4]``
       and ``slot_row[8]``.
   * - outputs
     - 140
     - ``ANTENNADIFFAREA`` on every pin, and ``ANTENNAPARTIALMETALAREA`` on
       99 of them
   * - ``VDD``, ``VSS``
     - 2
     - none

The top's router counts these figures in its antenna check. Each partition
input is a gate whose cumulative ratio starts from the pin's
``ANTENNAMAXAREACAR``, the partition's metal behind an input adds to the
top's wire, and an output's diffusion protects its net from Metal4, the layer
of every partition pin, upwards. Diffusion protects only the layers through
which it is joined, so below Metal4 a top gate that a partition drives is not
protected by the partition's driver, and a top driver that reaches a partition
input only above Metal4 leaves the partition's gate unprotected on Metal4.
The top places a diode beside each partition input pin and beside each top
gate that a partition drives before global routing, 720 diodes on the layout
of release 1.0.

The project's check of the edges (``make check-antenna-edge``) runs the
PDK's antenna deck on the top's merged GDS in a strict reading, in which
diffusion protects a gate only on the layers through which it is joined to
it. The PDK's own deck counts any diffusion on the finished net, so it passes
a gate whose driver only a higher metal joins. The GDS carries no net names,
so each marker is mapped by geometry. The GDS hierarchy gives the cell that
holds the gate, the cell's master and place give its instance in the DEF of
its level, and the gate's poly is followed through its contacts to the
labelled Metal1 pin of the cell. A gate inside a partition takes its net
through the partition's DEF to the partition's pin, and from there to the
top's net.

The check judges the gates on every net that crosses a partition edge. A
cumulative metal ratio above the deck's limit of 200 and up to 220 stands and
is listed with its net, ratio and fix, because the strict reading is stricter
than the PDK's deck and the sign-off tool's notes on closing for this PDK
allow that margin for it. A higher ratio, a marker of any other antenna rule
on such a net, or a marker that cannot be mapped to a net fails the check.
Markers on nets inside one level are listed without a verdict and left to
sign-off's antenna check.

.. list-table:: Strict antenna markers on nets across the partition edges (run A1)
   :header-rows: 1
   :widths: 48 52

   * - Top's GDS
     - Result
   * - release 1.0, as built
     - no marker on any net
   * - the same with the 720 edge diodes taken out
     - 12 gates on 11 nets over 200, from 211.5 to 832.4. The PDK's own deck
       finds no marker in the same GDS.

Sign-off state
--------------

Release 1.5 was recorded in run V2 and built from a clean checkout in run
R8. The partition passed sign-off. The top passed every check of sign-off but
its mutants item, which reads 24 of 30 against 26 and stands in
``signoff/pending``. One survivor, in the receiver's trail search, acts only
when ``rx_active`` falls later than the PHY limits of section Clocks and
resets to provide allow, and no run of the bench can reach it. Another, which
changes no output, survives because the command's proof of it runs out of its
CPU limit, and the project's own check proves it equal to the design. The top
is therefore not signed off, and ``make signoff`` writes no hand-off.

Release 1.4 was recorded in run V1 and built from clean checkouts in run R7.
The partition passed sign-off and its release run. The top passed every check
of sign-off but its mutants item, which read 25 of 30 against 26 because the
command's proof of one mutant that changes no output ran out of its CPU
limit. The top was therefore not signed off, and its release run failed on
that item.

Release 1.1 was recorded in runs P14 and T10 and built from a clean
checkout in run R2, which gives both levels' verdicts and the release runs.
Release 1.0 passed sign-off at both levels in runs P13 and T9. The release
notes give the state of each release.
