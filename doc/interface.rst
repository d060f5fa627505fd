Pyrenees-TCON interface
=======================

This document specifies what is seen at the ports and registers of
``pyrenees_tcon`` and ``column_partition`` in release 1.5. Where an earlier
release differs, a note names it. The internal timing referred to here (line
times, slot offsets, ``SLOT_LATENCY``) is defined in the specification,
section Row scheduler. Cycles are ``clk_core`` cycles unless stated otherwise.

Top-level ports
---------------

Every output is driven from a register. Outputs on ``clk_core`` are 0 while
the core is in reset. In mode ``shift`` the functional outputs may toggle.

.. list-table:: ``pyrenees_tcon``
   :header-rows: 1
   :widths: 26 6 7 7 12 42

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - east
     -
     - core clock, 100 MHz (25 MHz in shift)
   * - ``clk_apb``
     - in
     - 1
     - east
     -
     - APB clock, 25 MHz
   * - ``clk_scan``
     - in
     - 1
     - east
     -
     - test clock, replaces the byte clock in shift (25 MHz)
   * - ``rst_core_n``
     - in
     - 1
     - east
     - async
     - core reset, active low, at least 400 ns
   * - ``rst_phy_n``
     - in
     - 1
     - east
     - async
     - PHY control and byte-domain reset, active low, at least 400 ns
   * - ``rst_apb_n``
     - in
     - 1
     - east
     - async
     - APB reset, active low, at least 400 ns
   * - ``scan_mode``
     - in
     - 1
     - east
     - static
     - test mode, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - east
     - static
     - shift enable, 1 in shift
   * - ``scan_in``
     - in
     - 11
     - east
     - chain clock
     - chain inputs, bit ``2p + j`` partition ``p`` chain ``j``, bit 8 top
       core, bit 9 byte domain, bit 10 APB
   * - ``scan_out``
     - out
     - 11
     - east
     - chain clock
     - chain outputs, same numbering
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - east
     - ``clk_apb``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - east
     - ``clk_apb``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - east
     - ``clk_apb``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - east
     - ``clk_apb``
     - byte strobes of a write
   * - ``apb_prdata``
     - out
     - 32
     - east
     - ``clk_apb``
     - read data, valid in the cycle in which ``apb_pready`` is 1
   * - ``apb_pready``
     - out
     - 1
     - east
     - ``clk_apb``
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - east
     - ``clk_apb``
     - transfer failed, valid with ``apb_pready``
   * - ``dphy_clk_p``, ``dphy_clk_n``
     - in
     - 1
     - south
     - analog
     - D-PHY clock lane, straight to ``u_dphy``
   * - ``dphy_d0_p``, ``dphy_d0_n``, ``dphy_d1_p``, ``dphy_d1_n``
     - in
     - 1
     - south
     - analog
     - D-PHY data lanes 0 and 1
   * - ``row_addr``
     - out
     - 9
     - west
     - ``clk_core``
     - row number of the slot, valid with ``row_strobe``
   * - ``row_kind``
     - out
     - 2
     - west
     - ``clk_core``
     - slot kind (0 analog, 1 to 3 plane 0 to 2), valid with ``row_strobe``
   * - ``row_strobe``
     - out
     - 1
     - west
     - ``clk_core``
     - one cycle for each issued slot, in the cycle of every ``colN_latch``
       of that slot
   * - ``row_line``
     - out
     - 1
     - west
     - ``clk_core``
     - one cycle at each line time start (cycle 0 of the line time)
   * - ``colN_data`` (N = 0 to 3)
     - out
     - 128
     - north
     - ``clk_core``
     - beat data of partition N, valid with ``colN_valid``
   * - ``colN_beat``
     - out
     - 4
     - north
     - ``clk_core``
     - beat index, 0 to 8
   * - ``colN_kind``
     - out
     - 2
     - north
     - ``clk_core``
     - slot kind of the beat
   * - ``colN_valid``
     - out
     - 1
     - north
     - ``clk_core``
     - a beat is on the bus
   * - ``colN_latch``
     - out
     - 1
     - north
     - ``clk_core``
     - first beat of a slot

Partition ``N`` drives panel columns ``160N`` to ``160N + 159``, west to east.
``VDDA`` and ``VSSA`` are supply pins of ``u_dphy`` brought to the south edge
as separate nets, and are not RTL ports.

.. list-table:: Port timing in mode ``func``
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``col*``
     - ``clk_core``
     - output delay 3.5 ns
   * - ``row_*``
     - ``clk_core``
     - output delay 5.0 ns
   * - ``apb_*``
     - ``clk_apb``
     - input delay 18 ns, output delay 18 ns

Budgets count from the mean clock arrival at the registers.

Row port and column bus
~~~~~~~~~~~~~~~~~~~~~~~

A slot issued at offset ``t`` of a line time puts its first beat on every
partition's bus in cycle ``t + 5``, with ``colN_latch`` = 1, and pulses
``row_strobe`` in the same cycle with the slot's row and kind. The beats of a
slot are in consecutive cycles. ``colN_valid`` is 1 for each beat,
``colN_beat`` counts the beats from 0, and ``colN_kind`` is the slot kind.
``colN_data``, ``colN_beat`` and ``colN_kind`` are not specified while
``colN_valid`` is 0.

.. list-table:: Beats
   :header-rows: 1
   :widths: 20 12 68

   * - Slot kind
     - Beat
     - ``colN_data``
   * - analog (0)
     - ``k`` = 0 to 7
     - entry bits ``128k + 127`` to ``128k``, where entry bit ``7c + i`` is
       bit ``i`` of the analog code of local column ``c``
   * - analog (0)
     - 8
     - bits 95:0 entry bits 1,119 to 1,024, bits 127:96 zero
   * - plane ``p`` (``p + 1``)
     - 0
     - bit ``j`` is the plane ``p`` bit of local column ``j`` (``j`` = 0 to
       127)
   * - plane ``p`` (``p + 1``)
     - 1
     - bit ``j`` is the plane ``p`` bit of local column ``128 + j`` (``j`` =
       0 to 31), bits 127:32 zero

The plane ``p`` bit of a pixel is bit ``p`` of its PWM weight (lookup entry
bits 2:0). The analog code is lookup entry bits 9:3. An analog slot whose row
has no entry in a partition sends 9 beats of zeros there and pulses
``slot_miss``. The emission of a row, its order of slots and the host timing
for which every row is emitted are specified in the specification, sections
Row scheduler and Host timing accepted.

``column_partition`` ports
--------------------------

Every input is registered at the partition's pins and every output comes from
a register. The partition ignores ``pix_valid`` and ``slot_valid`` while its
synchronized reset is asserted, and its outputs are 0 then.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - south
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - south
     - core reset, synchronized by the partition's own ``reset_sync``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - south
     - test mode, shift enable (clock gate test enable)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - south
     - chains 0 and 1, ``scan_out`` tied to 0 in the RTL
   * - ``partition_index``
     - in
     - 2
     - south
     - tied at the top to 0 to 3
   * - ``pix_valid``
     - in
     - 1
     - south
     - a pixel is on the broadcast
   * - ``pix_line_start``
     - in
     - 1
     - south
     - with column 0 of a line
   * - ``pix_row``
     - in
     - 9
     - south
     - row of the pixel line, 0 to 479
   * - ``pix_weight``
     - in
     - 3
     - south
     - PWM weight, bit ``p`` for plane ``p``
   * - ``pix_code``
     - in
     - 7
     - south
     - analog code
   * - ``slot_valid``
     - in
     - 1
     - south
     - a slot command
   * - ``slot_kind``
     - in
     - 2
     - south
     - 0 analog, 1 to 3 plane 0 to 2
   * - ``slot_row``
     - in
     - 9
     - south
     - row of the slot
   * - ``col_data``
     - out
     - 128
     - north
     - beat data
   * - ``col_beat``
     - out
     - 4
     - north
     - beat index
   * - ``col_kind``
     - out
     - 2
     - north
     - slot kind
   * - ``col_valid``, ``col_latch``
     - out
     - 1
     - north
     - beat present, first beat
   * - ``entry_overrun``
     - out
     - 1
     - south
     - pulses for one cycle when a pixel line starts with no free analog
       entry, whose codes are then dropped
   * - ``slot_miss``
     - out
     - 1
     - south
     - pulses for one cycle when an analog slot finds no entry for its row,
       whose beats then carry zeros

A line's 640 pixels are consecutive on the broadcast, one a cycle, except
where the FIFO inserts an idle cycle (``pix_valid`` = 0). The partition counts
columns from ``pix_line_start`` and keeps columns ``160 * partition_index`` to
``160 * partition_index + 159``. A slot command in the partition's input
register in cycle 1 gives the first beat on ``col_*`` in cycle 5. The
partition's port budgets are derived in the specification, section Port
budgets of the partition.

``dphy_rx`` pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Pin
     - Dir
     - Side
     - Meaning
   * - ``clk_p``, ``clk_n``, ``d0_p``, ``d0_n``, ``d1_p``, ``d1_n``
     - in
     - south
     - lanes
   * - ``byte_clk``
     - out
     - north
     - 50 MHz byte clock, running whenever the clock lane runs
   * - ``rx_data[15:0]``
     - out
     - north
     - bits 7:0 lane 0, bits 15:8 lane 1
   * - ``rx_valid[1:0]``, ``rx_active[1:0]``, ``rx_sync[1:0]``
     - out
     - north
     - per lane RxValidHS, RxActiveHS, RxSyncHS
   * - ``rx_enable[1:0]``
     - in
     - north
     - per data lane HS receiver enable, sampled on ``byte_clk`` rise
   * - ``VDDA``, ``VSSA``
     - supply
     - south
     - 1.2 V analog supply, 12 mA

Outputs change 0.6 to 2.0 ns after ``byte_clk`` rises at every corner.
``rx_enable`` needs 1.5 ns setup and 0.5 ns hold. The macro is 420 x 260 um.

APB registers
-------------

The slave is APB4 with ``PSTRB`` and without ``PPROT``. Addresses are byte
addresses and bits 1:0 are ignored. Reserved bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 10 10 50

   * - Offset
     - Name
     - Access
     - Side
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - APB
     - see below (0x5459_4E05)
   * - 0x004
     - ``CONTROL``
     - RW, reads 0
     - APB
     - 0 ``swap``, write 1 to request a table swap
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - APB
     - see below
   * - 0x00C
     - ``LINE_TIMER``
     - RW
     - core
     - 10:0 line timer in cycles (1,736)
   * - 0x010
     - ``PLANE_W1``
     - RW
     - core
     - 8:0 plane 1 window in line times (69)
   * - 0x014
     - ``PLANE_W2``
     - RW
     - core
     - 8:0 plane 2 window in line times (206)
   * - 0x018
     - ``DSI_CONFIG``
     - RW
     - core
     - 1:0 ``vc`` (0), 13:8 ``pixel_type`` (0x3E)
   * - 0x01C
     - ``FRAME_LINES``
     - RO
     - core
     - 9:0 measured frame length ``N`` in line times (0 until measured)
   * - 0x400 to 0x7FC
     - ``LUT[0]`` to ``LUT[255]``
     - RW
     - core
     - 15:0 shadow table entry of the level in address bits 9:2 (not reset).
       Bits 2:0 PWM weight, 9:3 analog code, 15:10 stored and unused

Every other address is unmapped.

.. list-table:: ``ID``
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Name
     - Value
   * - 31:8
     - ``code``
     - 0x5459_4E in every release
   * - 7:0
     - ``revision``
     - 0x05 in release 1.5. Earlier releases read 0x04 (release 1.4), 0x03
       (release 1.3), 0x02 (release 1.2) and 0x01 (releases 1.0 and 1.1)

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 22 12 56

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``swap_pending``
     - RO
     - a swap is requested and its copy is not complete
   * - 1
     - ``active_table``
     - RO
     - table used for pixel lookups when no swap is pending
   * - 2
     - ``core_in_reset``
     - RO
     - the APB side sees ``rst_core_n`` asserted (through a two-flop
       synchronizer)
   * - 3
     - ``phy_in_reset``
     - RO
     - the byte domain is in reset while the core runs (seen through two
       synchronizers, within 4 ``clk_apb`` cycles)
   * - 8
     - ``ecc_corrected``
     - W1C
     - a header single-bit error was corrected. For a long packet the bit
       travels in the packet's closing status item, so it is set when the
       packet ends, up to a line after its header
   * - 9
     - ``ecc_error``
     - W1C
     - a header with a two-bit error was dropped
   * - 10
     - ``checksum_error``
     - W1C
     - a long packet's checksum did not match, for any long packet, whatever
       its channel and type. A packet cut short sets no ``checksum_error``
   * - 11
     - ``length_error``
     - W1C
     - a long packet of ``DSI_CONFIG.vc`` and ``DSI_CONFIG.pixel_type`` with
       a word count other than 640 was skipped, whether cut short or not. The
       bit is set at the packet's header
   * - 12
     - ``truncated``
     - W1C
     - a pixel line that the core accepted was cut short and completed with
       level 0. Other packets cut short, and pixel lines that arrive while
       the core waits for a VSYNC start, do not set it. Releases 1.0 and 1.1 set it
       for these too. Other packets cut short are dropped at the cut, and
       releases 1.0 to 1.3 padded those with a word count of 640 as well.
   * - 13
     - ``row_overflow``
     - W1C
     - a pixel line arrived at line counter 480 or above and was suppressed
   * - 14
     - ``entry_overrun``
     - W1C
     - a partition pulsed ``entry_overrun`` (a pixel line found both analog
       entries full)
   * - 15
     - ``slot_miss``
     - W1C
     - a partition pulsed ``slot_miss`` (an analog slot found no entry for
       its row)

The sticky bits 8 to 15 are set by events in the core and cleared by writing 1
with ``PSTRB[1]`` set. They reset with ``rst_apb_n`` only. While the core waits
for a VSYNC start, ``ecc_corrected``, ``ecc_error``, ``checksum_error`` and
``length_error`` are set as usual. Events closer
together than the crossing (about 3 ``clk_apb`` cycles) may set a bit once.
With two analog entries no input sequence at the ports sets ``entry_overrun``
or ``slot_miss``, because at most two rows hold an entry at once
(specification, section Analog row entries), so both bits read 0.

Transfers
~~~~~~~~~

An access to ``ID``, ``STATUS``, ``CONTROL`` with ``swap`` = 0, an unmapped
address, or a read of ``LINE_TIMER``, ``PLANE_W1``, ``PLANE_W2`` or
``DSI_CONFIG`` completes in its first access cycle (no wait states). The APB
side holds the master copy of the core-side registers and answers their reads
from it. Writes of core-side registers, a ``CONTROL`` write with ``swap`` = 1,
reads of ``FRAME_LINES`` and every ``LUT`` access use the request and
acknowledge handshake to the core. ``apb_pready`` stays low until the core
answers, at most 12 ``clk_apb`` cycles after the access phase begins while the
core runs and no resend is in progress. The APB side decides how an access
ends from its state in the setup phase (``PSEL`` = 1, ``PENABLE`` = 0).

A write changes the bytes whose ``PSTRB`` bit is 1. A core-side register write
updates the master copy and the core together when the transfer ends with
``PSLVERR`` = 0. ``LINE_TIMER`` takes effect in the core before the transfer
completes, ``PLANE_W1`` and ``PLANE_W2`` at the next line time start, and
``DSI_CONFIG`` at a packet header, as below. ``LINE_TIMER`` values below 18
give line times of 18 cycles. A ``LINE_TIMER`` value at or below the cycles
already counted in the running line time begins the next line time at once. A
``LUT`` write writes the whole 16-bit entry and needs ``PSTRB[1:0]`` = 11.
Writes to ``ID`` and ``FRAME_LINES`` complete without error and change
nothing.

``DSI_CONFIG`` decides which long packets are pixel lines of this display. The
decision is made once for each packet at its header, on the byte side, from a
copy of the register that the core sends there after it applies the write. A
header that completes 12 byte clocks (240 ns) or more after the core has
applied the write is judged by the new values. One that completes earlier is
judged by the old or the new values as a whole. A header completes on the byte
side more than 8 byte clocks after its last byte ends on the lanes, because
the receiver holds each lane's bytes for 8 byte clocks to find the burst's
trail (specification, section DSI subset accepted). A line whose HSYNC start
is judged by the new values and whose pixel packet by the old ones joins the
running line time late and can be emitted before its pixels have arrived, and
the picture of such a row is not specified. The core applies the write before
it answers, so the new values judge every header that completes 240 ns or more
after ``apb_pready`` rises. Short packets (VSYNC and HSYNC start) are judged
by the core's register from the cycle in which it is applied.

.. list-table:: Accesses that end with ``PSLVERR`` = 1 and change nothing
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Condition
   * - any
     - unmapped address
   * - ``LINE_TIMER``, ``PLANE_W1``, ``PLANE_W2``, ``DSI_CONFIG``,
       ``FRAME_LINES``, ``LUT``, read or write, and ``CONTROL`` write with
       ``swap`` = 1
     - ``STATUS.core_in_reset`` is 1 (ends in the first access cycle)
   * - ``LUT`` write
     - ``STATUS.swap_pending`` is 1
   * - ``LUT`` write
     - ``PSTRB[1:0]`` is not 11

A ``CONTROL`` write with ``swap`` = 1 while ``swap_pending`` is 1 completes
without error and requests nothing further. ``swap_pending`` reads 1 from the
end of the ``CONTROL`` write that requests a swap until the copy after the flip
is complete. ``active_table`` and ``swap_pending`` change together when the
copy is complete, seen through a two-flop synchronizer (within 3 ``clk_apb``
cycles). Pixel lookups use the new table from the VSYNC start that takes the
swap, while ``swap_pending`` still reads 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - frame-buffer bank
     - slot read and a write of the incoming row in one cycle
     - the read wins. The write waits in the staging registers (at most 3
       words, at most 12 cycles) and the row is complete before its own
       first read. Within the accepted host timing they never meet.
   * - frame-buffer bank
     - reads of two slots
     - never meet, because slots are 3 cycles apart with 3 reads each
   * - column bus
     - beats of two slots
     - never meet (beats in cycles 5 to 13, 14 to 15, 17 to 18 and 20 to 21
       of a line time, next line time from cycle 23)
   * - analog entries
     - pixel line start with every entry full
     - ``entry_overrun`` pulses and the row's codes are dropped
   * - analog entries
     - analog slot for a row that no entry holds
     - ``slot_miss`` pulses and the 9 beats are zeros
   * - active lookup table
     - pixel lookup and copy read
     - the pixel wins, the copy waits
   * - shadow lookup table
     - APB access and copy write
     - the APB access wins, the copy waits
   * - shadow lookup table
     - APB write while a swap is pending
     - refused with ``PSLVERR``, so APB writes never meet the copy
   * - shadow lookup table
     - APB read while a swap is pending
     - served. After the flip it returns the entry before or after the
       copy has reached it (the order is free).
   * - table select
     - swap request and VSYNC start in one cycle
     - the flip happens at this VSYNC start or the next (the order is free)
   * - ``STATUS`` sticky bit
     - W1C write and a new event in one cycle
     - the bit stays set
   * - core-side register
     - APB write and the core's use
     - see Transfers for when a value takes effect
   * - line start
     - line start event in cycles 0 to 16 of a line time begun by an event
       or a pixel line
     - held, and the next line time begins at cycle 18. Further events
       while one is held are merged with it.
   * - line start
     - line start event in cycles 0 to 16 of a line time begun by the line
       timer
     - no new line time and no change of the line counter. The timer
       restarts, so the next line time begins ``LINE_TIMER`` + 1 cycles
       after the event unless another event comes first.
   * - line start
     - line start event and timer expiry in one cycle
     - one line time, counted as begun by the event
   * - line start
     - line start event, held start or timer expiry before the fourth cycle
       after the first pixel of a pixel line that has arrived
     - waits until that cycle, so that the line's analog slot finds its entry
       (specification, section Line times)
   * - slot commands
     - the four slots of a line time
     - fixed offsets 0, 9, 12 and 15, skipped slots leave their offset empty

Resets at the ports
-------------------

The minimum assertion length of each reset port is 400 ns. Its derivation is
in the specification, section Resets.

.. list-table:: APB accesses around each reset
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_apb_n`` asserted
     - ``apb_pready`` is 0 and no transfer completes. A handshake open in the
       core is dropped. A ``LUT`` write in flight may or may not have been
       written.
   * - ``rst_apb_n`` released
     - no access is accepted until the APB side has loaded the table state
       from the core, 4 ``clk_apb`` cycles after its own synchronized release.
       Accesses that need the handshake wait further (``apb_pready`` = 0)
       until the reset values and the table state have been sent to the core,
       then complete normally. ``LINE_TIMER``, ``PLANE_W1``, ``PLANE_W2`` and
       ``DSI_CONFIG`` read their reset values. ``active_table`` and
       ``swap_pending`` read the core's state (idle on table 0 if the core is
       in reset).
   * - ``rst_core_n`` asserted
     - from 2 or 3 ``clk_apb`` edges after the port falls, ``core_in_reset``
       reads 1. A transfer waiting on the handshake ends with ``PSLVERR``. A
       register write in it changes nothing, a ``LUT`` write in it may or may
       not have been written. Later accesses listed above end with
       ``PSLVERR`` in the first access cycle. Other accesses complete
       normally.
   * - ``rst_core_n`` released
     - ``core_in_reset`` reads 0 from 2 or 3 ``clk_apb`` edges after the port
       rises. A core-side access whose setup phase ends at the first or second
       edge after the rise ends with ``PSLVERR``, one ending at the third edge
       ends with ``PSLVERR`` or waits, and later ones wait (``apb_pready`` =
       0) until every core-side register and the table state have been sent
       again, then complete normally. Registers read the values written
       before the reset.
   * - ``rst_phy_n``
     - APB accesses are not affected. ``phy_in_reset`` reads 1 from at most
       4 ``clk_apb`` cycles after the port falls until 4 cycles after the
       byte domain has left reset, which needs two ``byte_clk`` edges after
       the port rises.
   * - ``rst_core_n`` and ``rst_apb_n`` overlapping
     - released in either order, the block comes up idle on table 0 with
       every register at its reset value. Table 0 is in use with whatever it
       holds, which can be a table that was written into the shadow, and a
       pending swap is lost. Software loads and swaps the lookup again.

.. list-table:: FIFO and streams around each reset
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - ``rst_core_n``
     - the read side is reset and, for 7 cycles after release, flushes every
       item written so far. The byte side drops packets from when it sees the
       core's ready flag fall until the flag has risen and crossed back, and
       then passes data from the next complete header. It judges packets by
       the copy of ``DSI_CONFIG`` that it holds until the core has sent the
       master copy again after the resend. The core discards
       items until the resend is complete. It then takes line start events,
       which begin line times, but drops pixel lines until the next VSYNC
       start. No slot is issued until a pixel line of the new frame has been
       received, so ``row_strobe`` and the column buses stay 0 until then.
       ``row_line`` goes on pulsing at each line time start, whether the line
       timer or a line start event begins it. The first line time begins
       ``LINE_TIMER`` cycles (the resent value) after the core leaves reset,
       two ``clk_core`` edges after the port rises, unless a line start event
       begins one first. ``row_addr`` and ``row_kind`` are valid only with
       ``row_strobe``.
   * - ``rst_phy_n``
     - the byte side and the write pointer are reset at once, and the core
       flushes the FIFO while it sees the reset, so items not yet read are
       dropped. A pixel line that the core accepted and that is cut short is
       completed with level 0 pixels and sets ``truncated``. A cut packet that
       is not a pixel line of this display is dropped and costs nothing. The
       byte side's copy of ``DSI_CONFIG`` is cleared, and it takes no header
       until the core has sent the register again, about 10 byte clocks after
       the core sees the reset end. The core then waits for the next VSYNC
       start.
       Plane slots go on by the plane row rules while the line timer runs.
   * - ``rst_apb_n``
     - the FIFO and the streams are not affected. The reset values of
       ``DSI_CONFIG`` judge from the first header that completes after the
       reload has sent them to the core and the core to the byte side.
