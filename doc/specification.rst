Pyrenees-TCON specification
===========================

Pyrenees-TCON is the digital path of a 640 x 480 monochrome micro-OLED
viewfinder refreshed at 120 Hz. Video arrives as MIPI DSI over a two-lane
D-PHY receiver. Each 8-bit gray level is mapped through a lookup table to a
3-bit PWM weight and a 7-bit analog code, and the result is written to the
panel's column drivers over four 128-bit buses, one for each slice of 160
columns. A row scheduler locked to the received lines issues four row writes
in every line time: the analog codes and PWM plane 0 of the newest row, and
planes 1 and 2 of older rows over rolling emission windows.

The block is built in the IHP SG13G2 PDK at 100 MHz. It contains 18 SRAMs, one
PHY hard macro and, at its first synthesis, 40,602 cells against the 69,000 that
the requirements estimate. This document is the plan of the
design. The ports and registers are specified in the interface document, the
review of the plan in the design review document, and the hand-over in the
integration notes.

Levels and units
----------------

The design has two levels. The column partition is hardened once and placed
four times, unmirrored (R0). A 2-bit input ``partition_index``, tied at the
top, selects the 160 columns of each copy from the broadcast pixel stream.

.. list-table::
   :header-rows: 1
   :widths: 18 20 42 20

   * - Level
     - Module
     - Contents
     - Cells, estimate and synthesized
   * - top
     - ``pyrenees_tcon``
     - PHY macro ``u_dphy``, PPI capture, DSI packet layer, pixel FIFO, gray
       lookup with two SRAMs, row scheduler, APB registers, broadcast and
       row-port registers
     - 13,000 and 5,173
   * - partition
     - ``column_partition`` (``u_partition0`` to ``u_partition3``, west to
       east)
     - pixel capture, PWM plane packer with staging registers, four
       frame-buffer banks and their controller, analog row entries, beat
       sequencer with the column-bus output register
     - 14,000 and 6,668 each

The sizing parameter is ``ANALOG_ROWS``, the number of analog row entries in
each partition, and it is 2. A row holds its entry from its pixel line start
to its analog slot in the next line time, so no accepted host timing fills
more than two entries (section Host timing accepted), and a third would never
hold data (design review document, finding L4). With one entry the panel runs
at 90 Hz.

The first synthesis (run S1) counted each value at the slow corner with the
technology LEF and every register kept. A partition's count includes its four
SRAMs. The top's count is its standard cells alone (2,736 of its own logic and
2,414 of the DSI receiver), and the totals leave out the two lookup SRAMs.

.. list-table:: First synthesis
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``ANALOG_ROWS``
     - Partition cells
     - Registers
     - Four partitions and top
   * - 1
     - 4,559
     - 2,228
     - 23,386
   * - 2
     - 6,674
     - 3,360
     - 31,846
   * - 3
     - 8,863
     - 4,492
     - 40,602

The requirements estimate 14,000 cells for each partition and 13,000 for the
top, about 69,000 in all. The design has about 32,000, for two reasons. An
entry is a clock-gated shift register of 1,120 flops with its beat select,
about 2,150 cells where the estimate allows 3,900. The top's own logic is
small, about 5,150 cells with the DSI receiver. Nothing is added to reach the
estimate.

.. list-table:: Estimate and measured size
   :header-rows: 1
   :widths: 28 18 27 27

   * - Level
     - Estimate
     - First synthesis (run S1)
     - Synthesis at the second freeze
   * - ``column_partition``, each
     - 14,000
     - 6,674
     - 6,668 (run P13)
   * - ``pyrenees_tcon``, own cells
     - 13,000
     - 5,150
     - 5,173 (run T9)
   * - total
     - about 69,000
     - 31,846
     - 31,845

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 38 10 32

   * - Use
     - Macro
     - Count
     - Slow-corner figures
   * - gray lookup
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 2 (top)
     - access 5.13 ns, address hold 0.85 ns, data hold 0.74 ns
   * - frame buffer
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 16 (4 per partition)
     - access 7.41 ns, address hold 0.85 ns, data hold 1.05 ns

Every SRAM sits behind a wrapper. The BIST port is idle, ``A_DLY`` is 1, the
bit mask is tied to all ones (whole-word writes) and ``VDDARRAY!`` joins
``VDD``. Read data is registered next to the SRAM pins with no logic in
between.

Data flow
---------

1. The PHY delivers two bytes per byte-clock cycle (50 MHz) on its PPI
   outputs. Capture registers sit at its north pins.
2. The DSI packet layer (byte clock) aligns the lanes, corrects the header
   ECC, checks the payload checksum, filters the virtual channel, and decodes
   sync short packets and pixel long packets (one gray byte a pixel, 640 a
   line).
3. The pixel FIFO crosses to the core clock. The core reads one item a cycle,
   which matches the link's 100 Mbyte/s, so the link is never stalled.
4. The gray lookup reads the active table once per pixel. APB accesses go to
   the shadow table.
5. One broadcast register drives ``pix_valid``, ``pix_line_start``,
   ``pix_row``, ``pix_weight`` and ``pix_code`` to all four partitions. Each
   partition registers them at its south pins and keeps its own 160 columns.
6. In the partition the PWM bits are packed into 64-bit words and written to
   the bank of their row. The analog codes fill a free analog row entry.
7. The row scheduler issues slot commands (``slot_valid``, ``slot_kind``,
   ``slot_row``) from one command register to all partitions.
8. Each partition answers a slot with 2 beats (PWM plane) or 9 beats (analog)
   on its column bus, one beat a cycle, exactly ``SLOT_LATENCY`` = 5 cycles
   after the command. The row port on the west edge carries the same command
   delayed by 5 cycles, so row and column drivers latch together.

Pixel path at the top
---------------------

The FIFO carries stream items in order: pixels, sync short packets, long-packet
starts and packet status. A pixel line produces 643 items (a short packet, a
long-packet start, 640 pixels and a status item) from 650 link bytes. The byte
side produces at most one item a byte on average, the core removes one item a
cycle, and a byte and a core cycle both last 10 ns. The FIFO therefore holds
only the items in flight through the write pointer's crossing (five core
cycles, two of them added so that the pointer trails the PHY reset
indication) and the drift of the two clocks within one packet (well under one
item at 200 ppm). Eight entries cover this with margin.

Packet decision
~~~~~~~~~~~~~~~

Whether a long packet is a pixel line of this display is decided once, when its
header has been checked on the byte side. The packet is a pixel line when its
virtual channel equals ``DSI_CONFIG.vc``, its data type equals
``DSI_CONFIG.pixel_type`` and its word count is 640. The start item carries the
decision through the FIFO in two bits of its word: the pixel line, and the
match of channel and type. Every unit that acts on a long packet reads those
bits and nothing else: the byte side's padding of a cut line, the read side's
padding after a PHY reset, the core's acceptance of the line, ``truncated``
(an accepted line cut short) and ``length_error`` (channel and type match, word
count not 640). A packet is therefore never padded on one side and treated as
another kind on the other. Short packets are judged in the core by its own
``DSI_CONFIG.vc``, since nothing pads them.

The byte side judges by its own copy of ``DSI_CONFIG.vc`` and
``DSI_CONFIG.pixel_type``. ``dsi_config_send`` on ``clk_core`` sends the core's
register to ``dsi_config_take`` on the byte clock with a toggle handshake like
the register requests': an 8-bit bundle, a toggle that crosses through
``sync_2ff``, and the byte side's toggle back as the acknowledge. The bundle
changes only when no transfer is open, which an assertion in
``dsi_config_send`` checks in every simulation. The core sends its values
after each ``DSI_CONFIG`` request that it applies (an APB write or a resend),
and again after each PHY reset, but only once it is configured (after the
resend's last step), so the byte side never receives the core's reset values
in place of the master copy. The byte side takes no header until it holds a
copy. The resets then act as below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Values that judge the following headers
   * - ``DSI_CONFIG`` write in ``func``
     - the new values, from the first header that completes after the copy
       arrives (bound below)
   * - ``rst_phy_n`` alone
     - none until the core's current values arrive, about 10 byte clocks
       after the PHY reset indication falls in the core; headers before that
       are dropped, as they are while the core's ready flag is low
   * - ``rst_core_n`` alone
     - the values that the byte side holds, until the resend has completed
       and the core sends its master copy again. A core reset returns the
       toggle to 0 and the bundle, which has no reset, is taken again
       unchanged. The core ignores items until the resend is complete anyway.
   * - ``rst_apb_n`` alone
     - the reset values (channel 0, type 0x3E), which the reload sends to the
       core and the core to the byte side
   * - stay in mode ``shift``
     - ``clk_scan`` carries the byte side, so a write there reaches the copy
       as in ``func``, and the written values judge after the return to
       ``func``

A write reaches the copy in at most 12 byte clocks after the core applies it.
The send starts two core cycles after the request is applied, or once an
earlier transfer is acknowledged (its take, at most 4 byte clocks, and its
acknowledge through ``sync_2ff``, at most 3 core cycles). The toggle then
takes at most 3 byte clocks to cross and one more to load the copy. A header
that completes within that time is judged by the old or by the new values as a
whole, never by a mix, because both bits of the decision come from one copy at
one edge. A header completes on the byte side more than 8 byte clocks after its
last byte ends on the lanes, since each lane is delayed by 8 byte clocks to
find the burst's trail (section DSI subset accepted). A header that ended on
the lanes shortly before the core applied a write can therefore be judged by
the new values.

The mechanism stays on the byte side because the byte side must know at the
burst's end whether to pad.

Padding of a cut line
~~~~~~~~~~~~~~~~~~~~~

A burst that ends inside a pixel line of this display is completed with level 0
pixels at the link rate (two items a byte clock, up to 6.4 us for a line cut at
its header), followed by a status item with ``truncated``. The padding fills
both item slots of every FIFO write, so nothing else can be written while it
runs. The parser keeps following the link during that time. A packet whose
header completes while the padding runs is dropped whole (no item, no status),
and the first header after the padding's last item is received.

A burst that starts during the padding can carry a line start event of this
display, behind packets of another channel that share the link. The byte side
sees a burst's end one byte clock after the burst's last data pair has reached
the parser, since the trail is dropped ahead of it, and the padding starts in
that byte clock, in the place of the cut line's next pair. It writes two
pixels a byte clock, as the link would have delivered them, and its last item,
the status item, takes the place of the line's checksum. Section Host timing
accepted puts the next line start event of this display at least 650 link
bytes after the last, so its header ends at least 4 bytes after the line's
checksum. A new burst starts on lane 0, so where the cut line began on lane 1
that header completes one byte clock sooner than in an uncut burst. It
completes at the earliest in the first byte clock after the padding's last
item and is received. Only packets whose header completes during the padding
are dropped, and a line start event or pixel line of this display is never
among them within the accepted host timing.

The lookup SRAM's address, enable, write and write-data pins are driven
directly by registers, with no logic between register and pin. These registers
are reset by a synchronizer whose assertion is also synchronous
(``reset_sync_assert``, two ``clk_core`` edges after ``rst_core_n`` falls), so
the SRAM inputs change only just after a clock edge, also when the core reset
is asserted. Pixel lookups read the active table. APB reads and writes of the
lookup use the shadow table. The copy after a swap reads the active table in
cycles with no pixel lookup and writes the shadow table in cycles with no APB
access.

The wrapper ``sram_256x16`` drives each lookup SRAM's pins as below. The read
enable is the inverse of the write enable, so a write never passes its data
to ``A_DOUT`` (the macro's write-through), and ``A_DOUT`` keeps the word of the
last read. The bit mask is all ones, ``A_DLY`` is 1 and the BIST pins are 0.

.. list-table:: Lookup SRAM pins
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Operation
     - ``A_MEN``
     - ``A_WEN``
     - ``A_REN``
     - ``A_DOUT`` after the clock edge
   * - idle
     - 0
     - 0
     - 1
     - unchanged
   * - read
     - 1
     - 0
     - 1
     - the entry at ``A_ADDR``
   * - write
     - 1
     - 1
     - 0
     - unchanged

The read data register takes ``A_DOUT`` in every cycle, but each of its users
(the pixel lookup, the copy and the APB read) takes it exactly two edges after
its own read of that SRAM, and no write of that SRAM comes between. A
write-through would therefore change no port, and the testbench, which sees
only the ports, cannot check ``A_REN``. The pin values rest on the wrapper's
code.

A swap is requested by writing 1 to ``CONTROL.swap``. The core keeps the table
state as a two-bit Gray code (idle on table 0, pending from table 0, idle on
table 1, pending from table 1). At the next VSYNC start after the request the
select flips, and the hardware then copies all 256 entries of the new active
table into the new shadow table. The state returns to idle when the last entry
is written. The swap-pending state therefore covers the request, the flip and
the whole copy. The copy needs 256 read cycles with no pixel lookup and takes
one vertical blanking period or a few line times.

Row scheduler
-------------

Line times
~~~~~~~~~~

Line start events (VSYNC start and HSYNC start) reach the scheduler at the
pipeline stage at which pixels reach the broadcast register. When an event
begins a line time at once, the next cycle is cycle 0 of the new line time,
the cycle in which ``row_line`` pulses and the command register holds
the analog slot. The line timer begins a line time exactly ``LINE_TIMER``
cycles (reset value 1,736) after the last cycle 0 if no event has come since,
which fills in a missing HSYNC. A pixel line that arrives in a line time that
already holds one also begins a new line time. A line time is begun by the
timer only if the timer expires in a cycle with no event, no held start and no
second pixel line. An event in the cycle of the timer's expiry gives one line
time, which counts as begun by the event. A ``LINE_TIMER`` value written at or
below the cycles already counted begins the next line time at once.
A line start event that begins a line time at once does so 34 to 37
``clk_core`` cycles after its header's last byte ends on the later lane,
counted to the cycle before ``row_line`` pulses, in steps of a byte clock, at
400 Mb/s a lane and 100 MHz (record F2).

From a pixel line's arrival, no line time begins before the fourth cycle after
the one in which its first pixel reaches the scheduler's stage. An event, a
held start or the timer's expiry in that time waits for its end, and a line
time that the timer's expiry begins then still counts as begun by the timer.
The first pixel follows the long-packet start by a few cycles, or by about 20
when the burst ends right after the header and the padding supplies it. Within
the accepted host timing the next line start comes hundreds of cycles later,
so the wait never acts. It keeps a line's analog slot from reaching the
partitions before they have taken an entry for the line (section Analog row
entries).

Every line time starts with a slot sequence of ``SLOT_SEQUENCE_CYCLES`` = 18
cycles, so no line time is shorter than 18 cycles. An event that reaches the
scheduler in cycles 0 to 16 of a line time is handled by how that line time
began.

* In a line time begun by an event or a pixel line, the event is held, and the
  next line time begins at cycle 18. At most one start is held, and further
  events merge with it.
* In a line time begun by the timer, the event begins no line time and leaves
  the line counter alone. It restarts the timer, so the next line time begins
  ``LINE_TIMER`` + 1 cycles after the event, as it would have had the event
  begun the current line time. A later event in cycles 0 to 16 restarts the
  timer again, and an absorbed VSYNC start still makes the next pixel line
  row 0.

The second rule covers a host whose pitch equals ``LINE_TIMER``. Its HSYNC can
reach the core a few cycles after the timer has expired, and without the rule
that line would get two line times and every later row of the frame would be
numbered one higher. An event from cycle 17 on begins the next line time at
once.

Line counter and frame length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line counter ``l`` (10 bits) increments at each line time start and
saturates at 1,023. It counts through vertical blanking. When the first pixel
line after a VSYNC start arrives, the frame length ``N = l`` is recorded (valid
once a previous row 0 exists, readable in ``FRAME_LINES``) and ``l`` becomes 0,
so that line is row 0. A pixel line that arrives in line time ``l`` is row
``l``. It is broadcast only if ``l`` < 480. Rows above 479 are suppressed and
set ``STATUS.row_overflow``.

A pixel line arrives when its long-packet start reaches the scheduler. If a
line time begins in that cycle, the line belongs to the new line time. If the
current line time already holds a pixel line and a start is held, the line
belongs to the held line time (row ``l + 1``). After a core reset no slot is
issued until the first row 0 has arrived, because the counter is tied to no
row before it, and ``FRAME_LINES`` reads 0 until the second row 0.

Slot commands
~~~~~~~~~~~~~

At each line time start, with ``e`` the counter value of the line time that
has just ended, the scheduler issues:

* the analog slot and the plane 0 slot for row ``e``, only if a pixel line was
  received in that line time and ``e`` < 480,
* the plane 1 slot for row ``r1 = e - PLANE_W1``, plus ``N`` of the previous
  frame if the difference is negative, skipped if it is negative and no frame
  length has been measured yet, and issued only if ``r1`` < 480,
* the plane 2 slot for row ``r2 = e - PLANE_W2`` by the same rule.

A row therefore starts emission in the line time after the one in which it was
received, when its analog entry and its bank words are complete. Counting
through blanking and wrapping by the measured frame length keeps every plane
window exact across the frame boundary. For example, with 480 rows, 20
blanking lines and ``PLANE_W1`` = 69, row 450 gets plane 0 at ``e`` = 450 and
plane 1 at ``e`` = 19 of the next frame (19 - 69 + 500 = 450), 69 line times
later.

.. list-table:: Slot issue offsets inside a line time
   :header-rows: 1
   :widths: 25 15 30 30

   * - Slot
     - Offset
     - Bank reads (edges)
     - Beats on the column bus (cycles)
   * - analog
     - 0
     - none (entry flops)
     - 5 to 13
   * - plane 0
     - 9
     - 11, 12, 13
     - 14, 15
   * - plane 1
     - 12
     - 14, 15, 16
     - 17, 18
   * - plane 2
     - 15
     - 17, 18, 19
     - 20, 21

Cycle 0 is the cycle in which the slot command register holds the analog slot,
which is also the cycle in which ``row_line`` pulses. A skipped slot leaves its
offset empty. The slots of one line time never overlap on the bus or in the
banks, and the 18-cycle sequence keeps the next line time's beats (from cycle
23) behind the last beat of plane 2.

PWM emission windows
~~~~~~~~~~~~~~~~~~~~

Plane 0 of a row is emitted for ``PLANE_W1`` line times, plane 1 for
``PLANE_W2 - PLANE_W1`` and plane 2 for ``N - PLANE_W2``. The reset values 69
and 206 give the 1:2:4 weights (69, 137, 274) for 480-line frames. Blanking
lines lengthen plane 2, so software sets ``PLANE_W1`` to about ``N/7`` and
``PLANE_W2`` to about ``3N/7`` for exact weights (71 and 213 for ``N`` = 496).

Slot pipeline and latency
-------------------------

The slot-to-first-beat latency is ``SLOT_LATENCY`` = 5 cycles for every slot
kind in every partition. The requirements allow at most 6. Cycle 0 is the
top's slot command register, and cycle ``n`` is the clock period after edge
``n``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 31 31

   * - Cycle
     - Top
     - Partition, plane slot ``p``
     - Partition, analog slot
   * - 0
     - command register holds the slot
     - command crosses up to 4.8 mm to the partition
     - same
   * - 1
     - row delay stage 1
     - input register holds the command, bank and word address of word
       ``2p`` formed
     - input register holds the command, row tag compared
   * - 2
     - row delay stage 2
     - SRAM samples word ``2p`` address (edge 2)
     - matching entry registered
   * - 3
     - row delay stage 3
     - word ``2p`` in the read data register (edge 3), SRAM samples word
       ``2p+1``
     - beat selection, first stage
   * - 4
     - row delay stage 4
     - word ``2p+1`` in the read data register (edge 4), word ``2p`` held,
       SRAM samples the tail word
     - beat selection, second stage
   * - 5
     - row port ``row_strobe``
     - beat 0 on ``col_*``
     - beat 0 on ``col_*``
   * - 6
     -
     - beat 1 (tail word, registered at edge 5) on ``col_*``
     - beat 1 on ``col_*``
   * - 13
     -
     -
     - beat 8 on ``col_*``

The allocation is one cycle for the crossing, one for the bank address, one
for each of the two 64-bit words of the first beat and one for the column-bus
output register. The analog path has the same number of stages. The sixth cycle
allowed by the requirements is the spare. If the crossing cannot close in one
cycle, a repeater register is added on the slot command and on the pixel
broadcast alike (keeping their order), ``SLOT_LATENCY`` becomes 6 and the row
port delay follows from the same package constant.

The word packing sets this latency. Because a plane's first 128 bits are words
``2p`` and ``2p+1`` of one bank, the first beat needs two reads and the second
beat one. Packing plane ``p`` at record bits ``160p`` to ``160p+159`` would
spread plane 1's first beat over three words and cost the spare cycle.

Frame buffer
------------

Each partition stores one frame of the three PWM planes of its 160 columns in
four banks. Row ``r`` is in bank ``r mod 4`` at word address
``(r div 4) * 8 + w``, so each bank holds 120 rows in words 0 to 959 and words
960 to 1,023 are unused. Bit ``p`` of a pixel's PWM weight is its plane ``p``
bit.

.. list-table:: Words of a row record
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Contents (bit ``j`` is local column base + ``j``)
   * - ``2p`` (``p`` = 0, 1, 2)
     - plane ``p``, local columns 0 to 63
   * - ``2p+1``
     - plane ``p``, local columns 64 to 127
   * - 6
     - bits 31:0 plane 0 columns 128 to 159, bits 63:32 plane 1 columns 128
       to 159
   * - 7
     - bits 31:0 plane 2 columns 128 to 159, bits 63:32 zero

Bank order and staging depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reads of a slot and the writes of the incoming row can meet in one bank in
one cycle, because the incoming row ``e + 1`` shares a bank with row ``e -
PLANE_W1`` or ``e - PLANE_W2`` whenever the window is 3 modulo 4, or after a
wrap by a frame length that is not a multiple of 4. The read wins, because it
carries the latency bound. The write waits in the packer's staging registers.

Within the accepted host timing the two never meet in a cycle, although they
share banks. A line's reads fall in cycles 11 to 19 of its line time, while
the incoming row's first word group completes at least 70 cycles after the
line start in partition 0, and the last group of the previous row completes
about 10 cycles before the next line's reads in partition 3 (measured over
every run of the testbench). The order rule and the staging depth cover a
host outside that timing, and its mutants cannot be reached by a host within
it.

The staging depth is 3 words. The packer completes words in groups: three
words (``2p`` of each plane) at local column 63, three (``2p+1``) at column
127, and two (words 6 and 7) at column 159. A group completes in one cycle, and
the bank takes one write a cycle, so all three words of a group must wait when
the bank is busy. The reads of one line time hold a bank for at most 9
consecutive cycles (edges 11 to 19, when all three plane rows share the bank),
and the next line time's reads start at least 18 cycles later. A group
therefore drains within 9 + 3 = 12 cycles, while the next group completes at
least 64 cycles later at one pixel a cycle. Three words are both necessary and
sufficient.

The last group of row ``e`` is written about 9 cycles after its last pixel
leaves the FIFO. The next line start leaves the FIFO behind that pixel and
its plane 0 reads come at least 19 cycles after it, so a row is always in
the bank before it is read (margin about 10 cycles, estimate from the
allocation).

Analog row entries
------------------

Each partition holds ``ANALOG_ROWS`` entries of 160 x 7 bits (1,120 flops),
each with a row tag and a full flag. Entry bit ``7c + i`` is bit ``i`` of the
code of local column ``c``. At a pixel line start the partition takes the free
entry with the lowest index and tags it with ``pix_row``. If none is free,
``entry_overrun`` pulses for one cycle and the row's codes are dropped. An
analog slot for row ``r`` reads the entry tagged ``r`` and frees it when its
last beat is read out of the entry, so a pixel line that reaches the
partition's pins 10 or more cycles after the slot command can take it. If no
entry holds ``r``, ``slot_miss`` pulses for one cycle and the 9 beats carry
zeros. Each entry is loaded through its own clock gate, enabled
while its row's pixels arrive.

The design has two entries (``ANALOG_ROWS`` = 2). Row ``e`` takes one at its
pixel line start in line time ``e`` and holds it until its analog slot, issued
at cycle 0 of line time ``e + 1``, has read it out at cycle 10. A host that
sends the pixel packet directly behind the HSYNC start puts the pixel line
start of row ``e + 1`` about 6 cycles into line time ``e + 1``, so row ``e + 1``
takes the second entry while row ``e`` still holds the first.

.. list-table:: Entry occupancy for a burst-mode host
   :header-rows: 1
   :widths: 34 33 33

   * - Cycle of line time ``e + 1``
     - Entry of row ``e``
     - Other entry
   * - before 0
     - row ``e``, filling and then full
     - free
   * - 0
     - row ``e``, analog slot issued
     - free
   * - about 6
     - row ``e``, being read out
     - row ``e + 1``, taken at its pixel line start
   * - 10 on
     - free
     - row ``e + 1`` until cycle 10 of line time ``e + 2``

The pixel line of row ``e + 2`` reaches the partitions only after the 640
pixels of row ``e + 1``, long after cycle 10, and takes the first entry
again. A pixel line that arrives in a line time that already holds one begins
a new line time, which issues the analog slot of the line before it. Lines
above 479, and lines that arrive while the core waits for a VSYNC start, are
not broadcast and take no entry.

Every entry taken is read and freed by its row's analog slot, because the slot
never reaches the partitions before the entry is taken. A partition takes the
entry at the fourth clock edge after the line's first pixel reaches the
scheduler's stage, and looks a slot up at the third edge after its line start.
No line time begins before the fourth cycle after that first pixel (section
Line times), so the lookup comes at least three edges after the entry is
taken, also when a line arrives just before a held start or the timer's
expiry, or its HSYNC start was judged by other ``DSI_CONFIG`` values than the
line. At most two entries are therefore full at once, for any input sequence
at the top's ports, and ``entry_overrun`` and ``slot_miss`` never pulse in the
assembled design. A third entry would never hold data (design review document,
finding L4).

When a pixel line starts with both entries full, which only the partition's
own pins can bring about, the partition pulses ``entry_overrun``, drops the
row's codes, and answers the row's analog slot with ``slot_miss`` and 9 beats
of zeros. At the top, either pulse in any partition sets the sticky bit of the
same name in ``STATUS``.

One entry and the frame rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With one entry, the entry of row ``e`` is busy until its analog slot frees it
at cycle 10 of line time ``e + 1``. Row ``e + 1`` needs it at its own pixel
line start in the same line time. Sync events and pixels take the same
number of stages from the FIFO to the command register and to the broadcast
register, so the pixel line start reaches the partitions as many cycles after
the command as its first pixel follows the HSYNC start on the link. A host
that sends the pixel packet directly behind the HSYNC start (burst mode) puts
4 header bytes and the packet start between them, about 6 cycles. The entry is
still busy, so every row overruns, at any line pitch. A host that leaves at
least 6 more bytes between the HSYNC start and the pixel packet, for instance a
blanking packet as in non-burst mode, works with one entry at the full 120 Hz.

In this design one entry therefore costs host compatibility, not frame rate.
The requirements give 90 Hz for one entry, which corresponds to line times of
2,315 cycles (a third longer than 1,736). That figure is not reproduced by this
pipeline, whose slot sequence takes 18 cycles of a line time. One entry is
excluded by the requirements in any case.

Host timing accepted
--------------------

The host timing below is accepted with the two entries built. ``P`` is the
line pitch in core cycles (the time between line start events), ``B`` the
number of blanking lines, and ``N = 480 + B`` the frame length in line times.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Quantity
     - Range
     - Reason
   * - line pitch ``P``
     - 650 to ``LINE_TIMER``
     - lower bound from the link, upper bound from the line timer
   * - frame length ``N``
     - 480 to 1,023
     - 10-bit line counter
   * - ``PLANE_W1``
     - 1 to ``PLANE_W2 - 1``
     - planes are emitted in order
   * - ``PLANE_W2``
     - ``PLANE_W1 + 1`` to ``N - 2`` (and at most 511)
     - the last plane read of a row precedes its next write
   * - at 120 Hz with ``LINE_TIMER`` = 1,736
     - ``B`` from 1 to 543, ``P = 833,333 / N`` from 1,732.5 down to 814
     - 480 lines alone would need ``P`` = 1,736.1

The lower bound of ``P`` follows from the link. A line carries an HSYNC start
(4 bytes) and a pixel packet (4 header bytes, 640 pixels and a 2-byte
checksum), 650 bytes in all. Two lanes at 400 Mb/s deliver one byte a core
cycle, so no host line is shorter than 650 cycles. The core consumes the same
line in 643 cycles (one item a cycle) and the slot sequence needs 18. The
entries do not bind either, because a row's entry is freed at cycle 10 of the
next line time and only two are ever full. Every extra byte that a host sends
in a line adds one cycle.

The upper bound comes from the line timer. Every line start event must reach
the scheduler at most ``LINE_TIMER`` + 17 cycles after the one before it,
which puts a late event in cycles 0 to 16 of the line time that the timer
began, where it is absorbed. A later event would find the timer's line time
complete and begin another, which shifts the row numbers of the rest of the
frame. A host with ``P`` up to ``LINE_TIMER`` therefore has 17 cycles for the
jitter of the link and the FIFO.

The bound on ``PLANE_W2`` keeps the frame buffer consistent. Plane 2 of row
``r`` is read in line time ``r + PLANE_W2 - N + 1`` of the next frame, and row
``r`` of that frame is written in line time ``r``. With ``PLANE_W2`` = ``N - 1``
both would fall in one line time and the old plane 2 could be read after the
new row's words were written. ``PLANE_W2 <= N - 2`` puts the read one line time
ahead.

A frame with more than 480 pixel lines is handled as well. The lines from
row 480 on are suppressed (section Line counter and frame length), take no
entry and get no slot, plane slots that wrap to rows above 479 are skipped,
and the frame's rows 0 to 479 and the next frame are emitted as usual. Outside
these ranges the design keeps running and recovers at the next VSYNC start,
but the picture is not specified.

Throughput
~~~~~~~~~~

A frame has 1,920 row writes (480 rows, four slots each). In blanking line
times only the plane 1 and plane 2 slots of rows below 480 are issued. The
rate is ``1,920 * 1,736 / (N * P)`` row writes per 1,736 cycles. It follows
the host's frame rate, because each row gets each of its four slots once a
frame. The workload run uses ``N`` = 496 and ``P`` = 1,680, 833,280 cycles a
frame, which gives exactly 4.00. A host at exactly 120 Hz (833,333 cycles)
gives 3.9997.

DSI subset accepted
-------------------

The receiver handles the subset below. Byte ``k`` of a burst (counting after
both lanes' sync byte) is on lane ``k mod 2``. Packets follow each other in a
burst without gaps, and a packet of odd length makes the next start on lane 1.
Lane skew up to one byte clock is aligned.

The PHY does no end-of-transmission processing. After a lane's last data byte
it presents the whole bytes of the HS-trail (all ones or all zeros, the inverse
of the last data bit) while ``rx_active`` is still 1, 3 to 6 bytes at 400 Mb/s,
since the trail lasts at least 28 UI and the lane reaches LP-11 at most
105 ns + 12 UI after it begins. ``dsi_lane_align`` delays each lane by 8 byte
clocks. When a lane's ``rx_active`` falls, the delayed bytes at its end that
equal its last byte are dropped if that byte is 0x00 or 0xFF, together with
any cycles without data after them. A lane's last data byte always differs
from its trail, so exactly the trail is dropped, provided the trail and the
cycles up to the fall of ``rx_active`` take at most 8 byte clocks. A burst
therefore ends at its last data byte, whether it ends after a whole packet
(with or without an EoTp) or inside one.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Packet
     - Handling
   * - data type
     - types whose low nibble is 0x9 to 0xE are long packets, every other
       type is a 4-byte short packet
   * - any header
     - 6-bit DSI ECC over the 24 header bits. A single-bit error (data or ECC
       bit) is corrected and sets ``STATUS.ecc_corrected``. A two-bit error
       drops the packet and the rest of the burst and sets
       ``STATUS.ecc_error``. Bits 7:6 of the ECC byte are ignored.
   * - header cut by the burst's end
     - dropped, with no event
   * - virtual channel other than ``DSI_CONFIG.vc``
     - ignored (skipped by its length if long). ``DSI_CONFIG`` is judged at
       each header (section Packet decision).
   * - VSYNC start (0x01), HSYNC start (0x21)
     - line start events
   * - other short packets (VSYNC end 0x11, HSYNC end 0x31, EoTp 0x08 and
       others)
     - parsed and ignored
   * - long packet with type ``DSI_CONFIG.pixel_type`` (reset 0x3E) and word
       count 640
     - pixel line, one gray byte a pixel, column 0 first
   * - pixel type with another word count
     - skipped whole, sets ``STATUS.length_error``
   * - other long packets (blanking 0x19, null 0x09 and others)
     - skipped by their word count
   * - long packet checksum
     - CRC-16-CCITT (reflected polynomial 0x8408, seed 0xFFFF, no final
       inversion, LSB first), for any long packet, whatever its channel and
       type. A mismatch sets ``STATUS.checksum_error``. Pixels already passed
       stay. A packet cut short sets no ``checksum_error``.
   * - burst ending inside a pixel line
     - missing pixels are sent as level 0, so a line always has 640 pixels.
       ``STATUS.truncated`` is set if the core accepted the line, and not
       while it waits for a VSYNC start. The padding runs at the link rate
       (up to 6.4 us), and packets whose header completes while it runs are
       dropped (section Padding of a cut line).
   * - burst ending inside any other long packet (another channel, another
       type, the pixel type with another word count)
     - the packet is dropped at the cut. Nothing is padded and
       ``STATUS.truncated`` is not set, while ``ecc_corrected`` and
       ``length_error`` are set as for the same packet uncut. The next burst
       is received from its first header. Releases 1.0 to 1.3 padded every
       cut packet with a word count of 640.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 12 26

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Contents
   * - ``clk_core``
     - port, east edge
     - 10 ns
     - 40 ns
     - top core logic, all partitions
   * - ``clk_byte``
     - ``u_dphy`` pin ``byte_clk`` through ``clock_mux`` (``clk_scan`` when
       ``scan_mode`` = 1)
     - 20 ns
     - replaced by ``clk_scan``
     - PPI capture, packet layer, FIFO write side, PHY control
   * - ``clk_apb``
     - port, east edge
     - 40 ns
     - 40 ns
     - APB registers
   * - ``clk_scan``
     - port, east edge
     - not used
     - 40 ns
     - byte domain in shift

The functional clocks are asynchronous to each other. Setup uncertainty is 3%
of the period (0.3, 0.6 and 1.2 ns, and 1.2 ns in shift) and hold uncertainty
is 0.05 ns. Setup is signed off at the slow corner (1.08 V, 125 C) and hold at
slow and fast, with 5% OCV.

In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
every chain shifts at 25 MHz, the byte-clock mux selects ``clk_scan``, every
reset synchronizer passes its port through, the reset ports are held inactive,
and the PHY's control inputs are held at their reset values.

Crossings use the two-flop synchronizer wrapper ``sync_2ff``. The partitions
are on ``clk_core`` alone.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 26 22 52

   * - Signals
     - Direction
     - Scheme
   * - pixel stream (``u_fifo``)
     - byte clock to ``clk_core``
     - Gray-pointer FIFO, the write pointer through ``sync_2ff`` and two more
       stages
   * - read side's ready flag
     - ``clk_core`` to byte clock
     - single bit through ``sync_2ff``
   * - register and lookup accesses (``u_reg_request``, ``u_reg_response``)
     - ``clk_apb`` and ``clk_core``, both ways
     - toggle request and acknowledge through ``sync_2ff``, bundles held
       while their toggle crosses
   * - ``DSI_CONFIG`` copy (``u_config_send``, ``u_config_take``)
     - ``clk_core`` to byte clock, acknowledge back
     - toggle request and acknowledge through ``sync_2ff``, the 8-bit bundle
       held while its toggle crosses (assertion in ``dsi_config_send``)
   * - table state, sticky events, reset indications
     - ``clk_core`` to ``clk_apb``, byte clock to ``clk_core``
     - Gray-coded or single-bit state through ``sync_2ff``

The constraints bound every path between ``clk_byte`` and ``clk_core`` and
between ``clk_apb`` and ``clk_core`` to 10 ns in ``func`` (40 ns in ``shift``)
with ``set_max_delay -ignore_clock_latency`` and take hold off them. The
handshakes' bundles stay unchanged while their toggle crosses, so one
``clk_core`` period covers them. ``clk_byte`` and ``clk_apb``
share no path. The reset ports are asynchronous and enter only their
synchronizers, so their wires are bounded to 10 ns with no hold check. In
``shift`` the byte domain is timed on ``clk_scan`` as the mux passes it
(``clk_scan_byte`` in the constraints).

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the east edge. The top's tree carries it west along the
strip to the west end and into each partition's clock pin on its south edge.
Each partition builds its own tree, and the top balances its registers against
the partitions' insertion delay taken from their timing views. Port budgets
count from the mean clock arrival at the registers.

``clk_byte`` stays in the west end. The mux sits next to the PHY's north pins,
and its tree reaches only the capture registers, the packet layer and the FIFO
write side. The PHY's outputs change 0.6 to 2.0 ns after ``byte_clk`` rises at
every corner. A capture register therefore holds safely only if the byte
clock's insertion from the PHY pin to it stays below about 0.5 ns. Where it is
larger, the repair adds delay on ``rx_*``, which costs nothing because setup
has about 17 ns of slack (20 - 2.0 - 0.6 - setup). ``rx_enable`` must meet the
PHY's 1.5 ns setup and 0.5 ns hold, and is static outside reset. At the first
placement (run T1, ideal clocks) the capture registers hold with 1.09 ns to
spare at slow and 0.77 ns at fast, and ``rx_enable`` misses hold by 0.27 ns at
fast, which the hold repair after the clock tree must close.

``clk_apb`` serves the east end only. ``clk_scan`` runs from the east edge to
the mux at the west end and is timed in ``shift`` only.

Resets
------

Each reset port is active low, asserted asynchronously and released
synchronously through ``reset_sync`` in its own domain. Each partition has its
own ``reset_sync`` on ``rst_core_n``. The register handshake between
``clk_apb`` and ``clk_core`` is reset on both sides by either reset, through a
``reset_sync`` in each domain, and so is the core side of the sticky status
events' crossing. That synchronizer takes its own domain's reset at once and
the other domain's reset through a ``reset_sync_assert`` in its own clock, so
the other domain's reset clears the side's registers only just after an edge
of the side's clock. The side's own logic, which runs on, then never loads a
register that is being cleared. The request and response bundles have no
reset, since the other side may be loading one when a reset asserts. Other
logic observes another domain's reset through ``sync_2ff`` in its own clock.
``clk_core`` and ``clk_apb`` run while ``rst_core_n`` or ``rst_apb_n`` is
asserted. ``clk_byte`` may stop, since its domain resets asynchronously and
nothing needs it to clear.

``rst_core_n`` alone
  clears the top's core logic, the partitions, the lookup control and the
  FIFO read side. The lookup SRAM's input registers use ``reset_sync_assert``,
  whose assertion waits for two ``clk_core`` edges. The FIFO's write pointer
  is not reset. After release the read side flushes the FIFO for 7 cycles by
  taking the synchronized write pointer as its read pointer. The byte side
  sees the core's ready flag fall through a synchronizer and drops packets
  until the flag has risen again and crossed back, and then passes data from
  the next complete header. The APB side sees the reset through a
  synchronizer and sets ``core_in_reset``. An open handshake ends with
  PSLVERR, and every core-side or lookup access ends at once with PSLVERR.
  After release the APB side sends every core-side register again
  (``LINE_TIMER``, ``PLANE_W1``, ``PLANE_W2``, ``DSI_CONFIG`` and the table
  state). Accesses that need the handshake wait until the resend is complete.
  The core ignores the FIFO until the resend is complete and waits for the
  next VSYNC start before it accepts pixels, so the frame in flight is
  dropped. A reset during a copy returns the core to the pending state before
  the flip. The resend restores
  that state, and the flip and the whole copy repeat at the next VSYNC start.
  The lookup tables are not reset. The frame buffer banks keep their content
  through the reset. Plane 1 and plane 2 slots go on by the plane row rules,
  and until a row has been received again its slots read that content, which
  is undefined after power-up.

``rst_phy_n`` alone
  clears the byte-domain logic, including the FIFO's write pointer, and drives
  ``rx_enable`` low. The core sees the reset through ``sync_2ff`` and flushes
  the FIFO while it is seen, so items not yet read are dropped. The write
  pointer crosses through two more stages than the reset indication, so the
  core is flushing before the cleared pointer, whose Gray bits change several
  at once, reaches it. A pixel line cut short is completed by the core's read
  side with level 0 pixels, and counted as truncated if the core had accepted
  it. The read side pads only a packet whose start item says it is a pixel
  line, so a PHY reset inside another channel's packet costs nothing, and the
  next VSYNC start is received. The byte side's copy of ``DSI_CONFIG`` is
  cleared and sent again by the core (section Packet decision). The core then
  waits for the next VSYNC start.

``rst_apb_n`` alone
  clears the APB registers, including the sticky status bits, and drops any
  open handshake on both sides. The core keeps running with its
  configuration. After release, and before it accepts any access, the APB side
  loads the table state from the core, so the table in use stays active and a
  pending swap stays pending. It then sends the reset values of its other
  registers and the table state to the core, and accesses that need the
  handshake wait until this is complete. If the core is in reset at that
  time, the table state is idle on table 0.

``rst_core_n`` and ``rst_apb_n`` together
  released in either order, leave the APB side with no master copy to send,
  and its reload loads the core's reset state. The block comes up idle on
  table 0 with every register at its reset value. Table 0 is then in use with
  whatever it holds, which can be a table that was written into the shadow,
  and a pending swap is lost.

No port accepts a transfer while the logic behind it is in reset. APB accesses
to core-side registers and the lookup end with PSLVERR while ``core_in_reset``
is set. PREADY stays low while the APB side is in reset and until its reload
is complete. The partitions ignore ``pix_valid`` and ``slot_valid`` in reset.
The core drops FIFO items until it is ready.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay asserted until every domain that it clears, directly or
through a synchronizer, has finished clearing. A ``sync_2ff`` observer sees a
level within three edges of its clock (one for phase and two stages). The
table gives the longest step for each reset.

.. list-table::
   :header-rows: 1
   :widths: 14 54 16 16

   * - Reset
     - Slowest step that must finish while it is asserted
     - Derivation
     - Time
   * - ``rst_core_n``
     - APB side sees the reset and ends the open handshake
     - 3 + 1 ``clk_apb`` periods
     - 160 ns
   * -
     - APB side of the handshake reset (synchronous assertion)
     - 2 + 1 ``clk_apb`` periods
     - 120 ns
   * -
     - lookup SRAM input registers reset (synchronous assertion)
     - 2 + 1 ``clk_core`` periods
     - 30 ns
   * -
     - byte side sees the core's ready flag fall and drops packets
     - 3 ``clk_byte`` periods
     - 60 ns
   * -
     - partitions and core logic (asynchronous assertion)
     - at once
     - 0 ns
   * - ``rst_phy_n``
     - ``STATUS.phy_in_reset`` is set on the APB side
     - 3 ``clk_apb`` periods
     - 120 ns
   * -
     - core sees the reset and flushes the FIFO
     - 3 + 1 ``clk_core`` periods
     - 40 ns
   * -
     - PHY samples ``rx_enable`` low
     - 1 ``clk_byte`` period + 1.5 ns
     - 21.5 ns
   * - ``rst_apb_n``
     - core side of the handshake and of the status crossing reset
       (synchronous assertion)
     - 2 + 1 ``clk_core`` periods
     - 30 ns
   * -
     - APB registers and the APB side of the handshake (asynchronous
       assertion)
     - at once
     - 0 ns

The minimum assertion length of every reset port is 400 ns (10 ``clk_apb``
periods). It covers the longest step (160 ns) with 240 ns to spare, and it
holds the same figure for resets asserted together, in any order and from any
start state. The synchronously asserted resets have no initial value, and they
settle within their two edges. Shorter pulses are not supported. A pulse of
``rst_core_n`` or ``rst_apb_n`` shorter than a period of the other side's clock
can clear one side of the register handshake and escape the other, and the
core can then repeat the last request from its bundle.

Floorplan
---------

The die is as wide as the driver strip, 6,400 um. The first estimate of its
height is 1,660 um. The final height is set at RTL freeze from 54% utilization,
counted as all standard-cell and macro area of every level over the core area,
which is taken over the full width of 6,400 um:

.. math::

   H = \frac{A_\mathrm{macro} + A_\mathrm{cells}}{0.54 \times 6400\ \mu m}

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Area
     - Count
     - um2
   * - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``, 784.48 x 336.46 um
     - 16
     - 4,223,138
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``, 236.8 x 118.78 um
     - 2
     - 56,254
   * - ``dphy_rx``, 420 x 260 um
     - 1
     - 109,200
   * - standard cells at 19.5 um2 each (estimate)
     - 69,000
     - 1,345,500
   * - total
     -
     - 5,734,092

The total gives ``H`` = 1,659.2 um, rounded to 1,660 um, which is the first
floorplan. The first placements (runs P10 and T1) have fewer cells but a
larger average cell, because every flop is a scan flop with reset. A partition
places 12,251 standard cells in 351,379 um2 and the top 6,498 in 123,630 um2,
1,529,146 um2 in all, which with the macros gives ``H`` = 1,712 um (estimate,
before clock trees and hold repair). The partitions keep their outline, so a
change in ``H`` changes only the top strip, which must stay at least 360 um
tall to hold the PHY, its halo and the capture registers north of it.

At the first RTL freeze (three analog entries) the routed levels gave
6,016,002 um2 (runs P11 and T4), and the outline was 6,400 x 1,741 um (runs T7
and T8). The second freeze, at two entries, sets the outline again from the
routed levels (runs P13 and T9, standard cells without fill): 1,340,069 um2 in
each partition with its four banks (284,284 um2 of cells), 148,986 um2 of the
top's cells, and 165,454 um2 of the lookup SRAMs and the PHY, 5,674,716 um2 in
all. This gives ``H`` = 1,642.0 um, so the die outline is 6,400 x 1,642 um,
10,508,800 um2, which stands as a goal on the die area in the top's sign-off
configuration. The top strip is then 361 um tall, which still holds the PHY,
its halo and the capture registers north of it.

The partitions' south edge is placed 0.66 um above a row boundary: the row
beneath is then cut, and the nearest kept row ends 4.44 um below the
partition. Placed 10 um below the north edge instead, the row beneath kept its
rails 2.28 um from the partition, where the grid generator finds no via for
them and stops (PDN-0179, run T6). The phase of the TopMetal2 straps made no
difference.

.. list-table:: Regions (x and y in um, origin at the southwest corner)
   :header-rows: 1
   :widths: 24 36 40

   * - Region
     - Place
     - Contents
   * - partitions
     - four of 1,580 x 1,260, x from 10.08 at a pitch of about 1,600, y
       371.1 to 1,631.1
     - ``u_partition0`` to ``u_partition3``, R0, 20 um plain channels, 10 um
       side margins, 10.9 um north margin
   * - top strip
     - full width, y 10 to 371.1
     - top logic
   * - PHY
     - x 60 to 480, y 40 to 300, halo to x 35 to 505, y 15 to 325
     - ``u_dphy``, R0
   * - PHY corridor
     - x 60 to 480, y 0 to 40
     - lane and supply nets only
   * - lookup SRAMs
     - x 804.96 and 1,081.92, y 11.34, MX (pins facing north)
     - ``u_table0`` and ``u_table1``, 40 um apart, 10 um halo
   * - west end
     - x 0 to 1,400
     - PPI capture north of the PHY, packet layer north and east of it in the
       300 um between the PHY's halo and the SRAMs, FIFO, lookup logic,
       scheduler, broadcast and row-port registers, ``row_`` pins
   * - middle of the strip
     - x 1,400 to 5,800
     - repeaters of the broadcast and slot nets, clock trunk
   * - east end
     - x 5,800 to 6,400
     - APB registers and synchronizers, ``apb_``, ``clk_``, ``rst_`` and
       ``scan_`` pins

The partition x origins are 10.08, 1,609.92, 3,210.24 and 4,810.08, the ideal
10, 1,610, 3,210 and 4,810 snapped to the 0.48 um site. The channels between
partitions are 19.84 to 20.32 um, under the 30 um allowed, and hold no cells,
nor do the side margins and the 20 um of strip below each. The top's core area
is inset 10 um from the die edge at the south, east and west, and runs to the
north edge, so that two rows above the partitions hold the column ports'
buffers; the strip spans y 10 to 371.1. Placement rows are cut at every hard
keep-out, so that no rail is left without a strap. After routing, rows are
also cut where no cell stands, in tiles of 19.2 x 15.12 um on one grid, before
filler goes in: the strip is mostly empty, and its filler was most of what the
design rule decks read.

No signal crosses the PHY. The macro is obstructed on every routing layer
except at its pin bands, its 25 um halo holds no cells, and the corridor holds
no cells and no east-west wiring on Metal3 and Metal5, so it carries only the
six lane nets and ``VDDA`` and ``VSSA`` straight south.

Inside a partition
~~~~~~~~~~~~~~~~~~

Data flows north. The logic strip (pixel capture, packer, entries, slot
decode) lies along the south edge by the input pins. The four banks form one
strip across the partition, rotated by 90 degrees, so each is 336.46 um wide
and 784.48 um tall with its pins along one vertical side (address and clock
pins near the middle of that side, data along its whole length). Two banks
side by side unrotated (1,569 um) would leave no channel in 1,580 um, which is
why the banks are rotated. The banks are placed in mirrored pairs, so each
pair's pins face one shared vertical channel of 107 um. The channels hold the
bank input and read data registers and the hold-fix delay cells, and carry the
column bus north on Metal2 and Metal4, because the SRAMs obstruct Metal1 to
Metal4 and Metal5 runs east-west. A thin strip along the north edge holds the
column-bus output registers and the north pins.

The partition's core is inset to x 4.80 to 1,574.88 and y 3.78 to 1,254.96
(whole sites and rows). The outer banks stand at the core's west and east
edges, and the two middle banks stand back to back with their two 5 um halos
between them. The channels take the rest of the width, ``(1,570.08 - 4 x
336.46 - 10) / 2`` = 107.1 um. The north strip is sized for the 136
column-bus output registers and their beat multiplexers at half density,
doubled for the fan-out along the edge, which gives 8 rows (30.24 um). The
bank strip is snapped to the placement rows below it.

.. list-table:: Partition regions (local x and y in um, snapped to the site grid)
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Place
     - Contents
   * - logic strip
     - y 3.78 to 429.70
     - input registers, pixel capture, packer, staging, entries, slot decode
   * - bank 0 (R90, pins east)
     - x 4.80 to 341.26, y 434.70 to 1,219.18
     - rows with ``r mod 4`` = 0
   * - channel A
     - x 341.26 to 448.32
     - banks 0 and 1 registers and delay cells along the pin edges, column
       bus in the middle
   * - bank 1 (MXR90, pins west)
     - x 448.32 to 784.78
     - rows with ``r mod 4`` = 1
   * - bank 2 (R90, pins east)
     - x 794.40 to 1,130.86
     - rows with ``r mod 4`` = 2
   * - channel B
     - x 1,130.86 to 1,238.40
     - banks 2 and 3, as channel A
   * - bank 3 (MXR90, pins west)
     - x 1,238.40 to 1,574.86
     - rows with ``r mod 4`` = 3
   * - north strip
     - y 1,224.72 to 1,254.96
     - column-bus output registers and beat multiplexers

R90 turns a bank's pin edge east and MXR90 turns it west with the bits in the
same order, so both banks of a pair present each bit at the same height. The
plan put the partition's utilization at (4 x 263,946 + 14,000 x 19.5) /
(1,580 x 1,260) = 67%. At the first placement (run P10) the banks and
351,379 um2 of standard cells fill 72% of the core, and the standard cells
about 31% of the rows left to them.

Each bank's 64 data inputs and 10 address inputs need about 0.65 ns of added
hold delay at the slow corner, which is about 300 delay cells (5,000 um2) in a
partition. The mask inputs are tied in the wrapper and need none.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 40

   * - Edge
     - Pins
     - Place
     - Order
   * - north
     - 544
     - 136 over each partition, each straight above its partition pin,
       pitch 11.62 on Metal4
     - per partition west to east: ``colN_data[0]`` to ``[127]``,
       ``colN_beat[0]`` to ``[3]``, ``colN_kind[0]``, ``[1]``,
       ``colN_valid``, ``colN_latch``
   * - west
     - 13
     - y 175.56 to 225.96, pitch 4.2 on Metal3, centred on the strip
     - from the south: ``row_addr[0]`` to ``[8]``, ``row_kind[0]``,
       ``[1]``, ``row_line``, ``row_strobe``
   * - south
     - 6 and 2 supply
     - x 35 to 505, straight below the PHY's pins
     - PHY pin order
   * - east
     - 115
     - y 33.18 to 368.34, pitch 2.94 on Metal3, centred on the strip
     - from the south: scan chains, ``scan_en``, ``scan_mode``, clocks and
       resets, APB

The east pins stay in the strip because the 10 um east margin of partition 3
cannot carry them south. 115 pins in the strip less 10 um at each end give a
pitch of 2.94 um (seven Metal3 tracks). The west pins sit beside the PHY's
halo, and their wires run north in the 35 um between the die edge and the
halo. The column nets have no buffer at the top, because one could only stand
in the strip, 1.3 mm south of the pins, and the partitions' own output buffers
drive the die pins 10 um above them. The north pin order is generated from the
placed design and handed to the driver-strip team as a file.

A partition has 181 pins, all on Metal4. The column bus (136) is spread evenly
over its north edge at a pitch of 1,580 / 136 = 11.62 um, snapped to the
0.48 um grid, from ``col_data[0]`` at x 5.76 to ``col_latch`` at x 1,574.40. The 45 others sit at a 10 um pitch on its
south edge from x 440 to 880. ``clk_core`` is at the middle of the edge (x
790.08), with ``partition_index``, the broadcast and the slot inputs west of it
and the reset, scan, ``entry_overrun`` and ``slot_miss`` east of it.

Port budgets of the partition
-----------------------------

The broadcast and slot command registers sit at the east boundary of the west
end (x about 1,300). The partition's input pins are near the middle of its
south edge, so the crossing to ``u_partition3`` (pins near x 5,400) is about
4.4 mm Manhattan and 0.5 mm to ``u_partition0``. The budget assumes 4.8 mm.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Ports (mode ``func``, ``clk_core``, 10 ns)
     - Input delay
     - Output delay
     - Left to the partition
   * - ``pix_*``, ``slot_*``, ``partition_index``
     - 0.0 to 6.5 ns
     -
     - 3.2 ns to the input register
   * - ``col_*``
     -
     - 0.0 to 4.0 ns
     - 5.7 ns from the output register
   * - ``entry_overrun``, ``slot_miss``
     -
     - 0.0 to 6.5 ns
     - 3.2 ns from the register
   * - ``scan_en``
     - 0.0 to 4.0 ns
     -
     - 5.7 ns through its tree to every scan cell
   * - ``scan_in``, ``scan_out``
     - 0.0 to 6.5 ns
     - 0.0 to 6.5 ns
     - 3.2 ns
   * - ``scan_in``, ``scan_out`` (mode ``shift``, 40 ns)
     - 0.0 to 20.0 ns
     - 0.0 to 20.0 ns
     - 18.8 ns

The ``col_*`` budget is the top's 3.5 ns output delay plus 0.5 ns for the
10 um of wire from the partition's pin to the die edge, which carries no
buffer. The input budget gives the top 6.5 ns for the crossing, and the status
pulses cross back as far. The first placement of the top (run T1, slow corner,
ideal clocks) brings ``slot_row[5]`` to the pin of ``u_partition3`` at 6.74 ns
through six inverter repeaters, 0.24 ns past the budget, while the flat path
has 2.25 ns of slack, because the partition's input needs 0.70 ns where its
budget allows 3.2 ns. The crossing must come within 6.5 ns at sign-off. The
repeater register that the latency allocation keeps in reserve is not needed
for the flat path. ``scan_en`` comes from the
east edge through a buffer tree over up to 6.2 mm (section Signal integrity). In ``shift`` the chains get half
the period, and the functional ports keep their ``func`` budgets.
``rst_core_n`` is asynchronous and enters only the partition's ``reset_sync``,
so it has a 5.0 ns bound on its wire and no hold check. ``scan_mode`` is held
by case analysis in each mode. Uncertainty is 0.3 ns in ``func`` and 1.2 ns in
``shift``.

Power
-----

The partitions have Metal1 rails, TopMetal1 straps north-south, which are the
partition's supply pins, and Metal5 straps east-west over the logic strip. The
rails are joined to the TopMetal1 straps by via stacks where the straps cross
them. The rotated banks' Metal4 supply stripes run east-west, so the banks are
fed from the TopMetal1 straps that cross the stripes, through via stacks with
Metal5 landing pads. ``VDDARRAY!`` joins ``VDD``.

In the partition the TopMetal1 straps are 4 um wide in pairs 4 um apart. Each
bank gets one pair centred on its 38.8 um band of short ``VDD!`` stripes along
its pin edge and three over its array, and each channel one pair in its
middle. The Metal5 straps (1.8 um) lie over the logic strip only, each over a
rail of its own net, and are joined to the TopMetal1 straps alone, never to the
rails under them. Joined to its rail, a strap would stand on via stacks along
its whole length, and these close Metal2 to Metal4 across the partition (design
review, finding L2). The rails therefore take their supply only where a
TopMetal1 strap crosses them, and the Metal5 straps tie the TopMetal1 straps
together across the logic strip.

The top adds TopMetal2 straps east-west over the die, joined to the
partitions' TopMetal1 straps and to the top strip's own grid. The strip has
Metal1 rails and TopMetal1 straps 4 um wide at a 60 um pitch, and each channel
between partitions carries one ``VDD`` and ``VSS`` pair of TopMetal1 straps
that joins the straps over the partitions to those over the strip. The
partitions are joined at TopMetal1 only. The lookup SRAMs' Metal4 supply pins
run north-south, so they are fed by Metal5 straps (2 um at a 16 um pitch)
across them, joined to the strip's TopMetal1. The TopMetal2 straps are 10 um
wide, with ``VDD`` and ``VSS`` alternating every 40 um (30 um apart), which
keeps the 5 um spacing that TopMetal2 lines over 5 um wide need where they
run side by side for over 50 um. They are the block's supply pins, and supply
enters at both ends of every strap. A strap of 640 squares (9.3 ohm) fed from
both ends drops ``I * R / 8``, which is 1.8 mV for the 1.5 mA share of one of
20 straps at a total of 30 mA (estimate).

The core IR-drop limit of 3% of the supply per rail is shared as 1% (12 mV) in
the partition and 2% (24 mV) at the top, because the drops of the two levels
add.

``VDDA`` and ``VSSA`` (1.2 V, 12 mA) run from the PHY's south pins to their own
die pins through the corridor, apart from the core grid. Each is a TopMetal1
wire 20 um wide (the width of the PHY's pin) and about 40 um long, from x 160
to 180 and from x 360 to 380. That is 0.042 ohm and a 0.5 mV drop against
the 24 mV allowed, and 0.6 mA/um against the technology LEF's 15 mA/um for
TopMetal1. Any via on these nets needs at least 9 TopVia1 cuts (1.4 mA each).

Signal integrity
----------------

Sign-off times each mode and corner on its extraction, in which a coupling
capacitance counts once as a capacitance to ground, as if the neighbouring
wire were quiet. It does not judge crosstalk. A neighbour that
switches against a net slows it, one that switches with it speeds it up, and
one that switches beside a quiet net puts a glitch on it. The project's
checks judge these effects on the final layouts, with the top and its four
partition copies read flat and with the partition alone:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Target
     - Judges
   * - ``make check-crosstalk-delay``
     - setup and hold with coupling, the top and the partition copies flat
   * - ``make check-crosstalk-delay-partition``
     - setup and hold with coupling, the partition alone
   * - ``make check-crosstalk-glitch``
     - glitch on quiet nets, the top and the partition copies flat
   * - ``make check-crosstalk-glitch-partition``
     - glitch on quiet nets, the partition alone
   * - ``make check-crosstalk-edges``
     - bound on the coupling across the partition outline (a report)

``make checks`` runs all five, and ``make signoff`` runs ``make checks``. The
checks read sign-off's parasitics of each corner. Where these are older than
the layout, the flow's own extraction stands in and the check prints a note.
In the flat reading each partition copy is linked from the partition's final
netlist, and its parasitics are read under its instance path
(``u_partition0`` to ``u_partition3``).

Delay with coupling
~~~~~~~~~~~~~~~~~~~

The delay check runs one timer session for each corner (slow, typical and
fast) and mode (``func`` and ``shift``). The session reads each parasitics
file twice, as the early and the late parasitics of its one scene:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Side
     - Read with
     - Neighbours taken as
   * - early (hold)
     - ``read_spef -min -keep_capacitive_coupling
       -coupling_reduction_factor 0``
     - switching with the net, which removes the coupling
   * - late (setup)
     - ``read_spef -max -keep_capacitive_coupling
       -coupling_reduction_factor 2``
     - switching against the net, which doubles the coupling

Setup and hold are timed in the same session. Each branch of a path then
takes its early or late delay as it does under on-chip variation. For hold
the launching clock branch and the data path are early and the capturing
branch is late, and for setup it is the reverse. A hold session read at
factor 0 throughout would give the capturing branch the same speed-up as the
data path. Common path pessimism removal is on, as in sign-off, and takes
the difference between the sides off the clock path that launch and capture
share.
The constraints are read a second time once the propagated clock arrivals are
known, because the port budgets count from the mean clock arrival at the
registers.

The top's constraints hold ``scan_en`` at 0 in ``func``. The flat check reads
``func`` with ``FLOW_SCAN_EN_FREE`` set, as the flow does, so that the scan
enable and its tree are timed, with an input delay of 2 ns at the port (a fifth
of the core period). In ``shift`` it is held at 1.

Each run proves its reading. Of the nets on the worst coupled setup path,
the one whose late and early wire capacitance differ most (a port's net
aside) is the proof net. The coupled session prints the net's wire delay from
its driver to the next pin of the path, early and late. A second session of
the same corner and mode reads the parasitics plainly, as sign-off does, and
times the same arc and the coupled reading's worst setup path again. The check
fails unless the late delay exceeds the plain late delay and the early delay
is below the plain early delay.

The bar is a setup slack and a hold slack of at least 0 ns on each clock, at
the slow, typical and fast corners in both modes. The plain reading has no
bar in this check. It is sign-off's reading, where the hold goal of +0.05 ns
stays, since a later metal-only fix reroutes nets beside the paths that it
touches.

The check fails where a slack is below its bar, where the proof does not hold,
where a netlist, constraints file, Liberty file or corner's parasitics is
missing, where a loaded driver has no wire capacitance on the early or the
late side, where a session ends in an error or runs past 30 minutes, and where
a clock or the worst setup path is not reported in both readings. It prints,
for each mode, corner and clock, the coupled setup and hold slack with the
plain figure beside it, the worst coupled path of each clock and check with its
start and end, the proof net's four wire delays and the time of each session.
The figures, the worst setup path of each session with its nets and the proofs
are also written to ``summary.json`` in the check's folder.

Glitch on quiet nets
~~~~~~~~~~~~~~~~~~~~

The glitch check judges each net of the level as a victim, held quiet by its
driver while its neighbours switch. It works at the fast corner, whose edges
are the sharpest, from the fast Liberty of the cells and sign-off's fast
parasitics, in each mode. One timer session in the mode gives each driver's
slew and logic value, and the check computes the rest from the parasitics
file. In the flat reading a net that crosses a partition pin is one net from
its driver to all its receivers, with the capacitance, resistors and coupling
of both levels.

The peak of the glitch is the sum over the net's aggressors, all taken to
switch at once in the same direction:

.. math::

   V_\mathrm{peak} = V_\mathrm{DD} \sum_{a}
   \frac{R\, C_{c,a}}{t_a} \left( 1 - e^{-t_a / (R\, C_v)} \right)

``C_c,a``
  The coupling capacitance between the net and aggressor ``a``, summed over
  the file's coupling capacitors between the two nets.

``C_v``
  The victim's total capacitance in the parasitics (to ground and coupling),
  plus the capacitance of its receiving pins from the fast Liberty, or the
  load that the constraints set on an output port.

``t_a``
  The aggressor's full transition at its driver at the fast corner. It is the
  faster of the two edges' slews from the timer, scaled to the whole swing by
  the library's slew derate and thresholds (a 20 to 80% slew with no derate is
  divided by 0.6). A clock source whose slew is zero adds ``C_c,a / C_v``.

``R``
  The holding resistance of the victim's driver plus the resistance of its
  wire from the driver to the farthest receiver, along the net's resistors.
  The holding resistance comes from the driver's fast-corner Liberty. The
  slope of the output transition against load, at the smallest input
  transition and between the two largest loads, times the library's slew
  derate, is divided by ``ln((1 - low) / (1 - high))`` for the rising edge and
  ``ln(high / low)`` for the falling edge (``low`` and ``high`` being the slew
  thresholds), because an RC output crosses the thresholds in those multiples
  of RC. The larger result is taken, which is the weaker of the two output
  states. An input port is held by the driving cell that the constraints set
  on it.

The check reports ``V_peak / V_DD``. A net that the timer's logic simulation
holds at 0 or 1 in the mode judged, by case analysis and what follows from it,
is no aggressor in that mode. It is still judged as a victim. The top's
``scan_en``, held by case analysis in both modes, is therefore judged only as
a victim at the top.

Each net belongs to one of two classes, each with its bar as a fraction of the
supply:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Class
     - Bar
     - Nets
   * - clock/reset
     - 0.25
     - a net that reaches a clock pin or an asynchronous set or reset
       pin, directly or through an input of a combinational cell that can
       change the cell's output alone, with the other inputs at their values
       in the mode judged (an unknown input takes both). A mux select or a gate
       input that passes the signal in that mode therefore counts. Sequential
       cells, clock gates among them, and macros end the search.
   * - other
     - 0.45
     - all other nets

A glitch on a clock pin or an asynchronous set or reset pin changes state at
once, whatever the timing, and that class has the tighter bar. ``scan_mode``
shows why the search passes through gates. It reaches no clock or reset pin,
but it selects the byte clock mux and the bypass of each reset synchronizer.
A glitch on it while ``byte_clk`` is high adds a runt edge to ``clk_byte``,
and one in the two cycles after a reset's release briefly releases that
domain's reset. A glitch on a data net matters only if it is still there at
the capture edge, and the cells' noise immunity is around half the supply.
The kit ships no noise library, and fixed fractions of the supply stand in for
the receivers' immunity.

Drivers without a load-dependent arc take a holding resistance stated in the
check. The tie cells have no timing arc. The receiver's ``byte_clk`` has none
either, and the delay of its data outputs does not vary with load. Both take
the slope of the view's transition table. The Liberty-derived figures of
some other drivers are given for comparison.

.. list-table:: Holding resistances (fast corner)
   :header-rows: 1
   :widths: 30 14 56

   * - Driver
     - kohm
     - Source
   * - ``sg13g2_tiehi`` (``L_HI``)
     - 1.804
     - stated. One PMOS of 1.155 um in the kit's SPICE netlist of the cell,
       scaled by width from ``sg13g2_inv_1``'s 1.860 kohm high (PMOS 1.12 um)
   * - ``sg13g2_tielo`` (``L_LO``)
     - 1.247
     - stated. One NMOS of 0.88 um in the kit's SPICE netlist, scaled by
       width from ``sg13g2_inv_1``'s 1.483 kohm low (NMOS 0.74 um)
   * - ``dphy_rx`` ``byte_clk`` and ``rx_*`` outputs
     - 2.186
     - stated. The receiver view's transition table, 0.050 to 0.350 ns over
       0.001 to 0.100 pF between 20 and 80%, is 3.03 ns/pF, divided by ln 4
   * - ``sg13g2_inv_1``
     - 1.860
     - Liberty, rising edge (1.483 falling)
   * - ``sg13g2_buf_2``
     - 0.941
     - Liberty, rising edge
   * - ``sg13g2_buf_4``
     - 0.469
     - Liberty, rising edge
   * - ``sg13g2_buf_16``
     - 0.118
     - Liberty, rising edge
   * - SRAM ``A_DOUT`` (both macros)
     - 0.684
     - Liberty, rising edge, with the macros' 30 to 70% thresholds and slew
       derate of 0.5

The D-PHY lane ports (``dphy_clk_p``, ``dphy_clk_n``, ``dphy_d0_p``,
``dphy_d0_n``, ``dphy_d1_p``, ``dphy_d1_n``) go straight to the receiver's
analog inputs and must carry no coupling. The flat check names them as analog.
Their nets are neither victims nor aggressors, and any coupling capacitance
between one of them and another net fails the check.

The check fails on any of the following:

* a net whose peak is over its class's bar
* a parasitics file that is missing or cannot be read, or a line of it or of a
  Liberty file that the check does not parse
* a loaded net of the netlist without parasitics, a driver of the parasitics
  that the netlist lacks, or a driver whose cell differs between the two
* a cell without a Liberty view, a pin that its view lacks, or a pin that
  the parasitics give as neither input nor output
* a driver with neither a load-dependent arc nor a stated holding resistance,
  or an input port without a driving cell in the constraints
* a net with other than one driver, or a receiver that the net's resistors do
  not join to the driver
* an aggressor, not held constant in the mode, for which the timer reports no
  slew
* coupling to a D-PHY lane net
* a timer session that ends in an error or runs past 15 minutes

It prints its rules, the formula and the stated resistances, then for each mode
the distribution of each class in steps of 0.05 with its worst net, and each
net over its bar with its peak, driver, cell, holding and wire resistance,
capacitance, coupling and the shares of its three largest aggressors. The
figures of all nets are written to ``glitch_func.csv`` and
``glitch_shift.csv``. The last line gives the verdict with, for each mode, the
number of nets over a bar and the worst peak of each class.

Coupling across the partition outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's abstract keeps the top's signals off the partitions, and each
level is extracted alone. A top wire that runs beside a partition's outline
couples to the partition's wires just inside it, and neither extraction sees
that coupling. ``make check-crosstalk-edges`` bounds it from the final DEF of
both levels. For each partition copy and edge, it takes the top's signal wires
outside every outline that run parallel to the edge within 10 um of it, and
the partition's wires within 10 um inside. For every pair on the same layer
whose runs overlap, apart from a top net and the partition net that it joins
through a pin, the overlap is multiplied by a coupling per micrometre from the
extraction rules that sign-off uses. The figure is read from the layer's table
for a wire with nothing above or below it, which gives the largest coupling,
at the largest listed spacing up to the pair's spacing. It is never taken
below the figure at the layer's smallest spacing scaled by the smallest
spacing over the pair's, because the rules give no coupling past two pitches
on Metal2 to Metal5 and the bound must not vanish there.

The pairs are summed for each net. For each edge the check prints the nearest
top wire with its gap and run, and the largest sum on one partition net and
on one top net, and at the end the largest of all. The bound is a report and
has no bar. The check fails only where it cannot read its inputs or a
partition is placed in another orientation than R0.

Design rules against crosstalk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four rules of the flow follow from the checks, one for each cause.

Clock nets at twice the spacing
  At both levels, once the clock tree is built, a non-default rule
  (``create_ndr -name clock_double_spacing -spacing *2``) is assigned to every
  clock net, leaves included (``assign_ndr -all_clocks``). At release 1.2 the
  partition's clock and reset class was within its bar (worst 0.138 in
  both modes, run X1). The rule is there because the
  extraction rules give Metal2 to Metal5 coupling only at the minimum spacing
  and none from 0.42 um on. At twice the spacing a clock net therefore has no
  coupling in the extraction, whatever its neighbours do. At the partition's
  global route the rule costs 0.8% of wire length and raises the number of
  congested edges from 32 to 41. A wider wire was not chosen, because width
  lowers the resistance and leaves the coupling that the rules model as it
  is.

A transition limit of 0.75 ns
  The SDC of each level and mode sets ``set_max_transition 0.75`` on
  the design. Edges are kept sharp, so that repair leaves no long wire to a
  small driver, which switching neighbours slow and disturb the most. At
  release 1.2 the worst coupled setup path ran through an ``sg13g2_inv_1`` and
  an ``sg13g2_a22oi_1`` that drove 0.18 to 0.21 pF with slews of 2.8 ns
  (run X1).

Repair on coupled parasitics, and spacing rounds
  The ECO stage reads sign-off's parasitics of every corner with the coupling
  kept, at factor 0 on the early side (hold) and factor 2 on the late side
  (setup), in one scene for each mode and corner, and repairs setup, hold and
  the electrical limits on that reading. Each round first runs the glitch
  check on the layout. Nets whose peak exceeds 0.8 of their bar in either mode
  are routed again at twice the spacing under the rule
  ``crosstalk_double_spacing``, with no change to any cell. The router moves
  neighbouring wires to make room, and repair then runs in a separate round
  on the spaced layout's parasitics. Nets that repair adds and whose pins span
  more than 100 um (the width plus the height of the box around their cells)
  are spaced as well, since repair drives them with small buffers. Nets that
  already have a rule keep it. The top spaces only its nets and leaves the
  partition's nets to the partition's ECO stage. Rounds repeat, each judged on
  the last one's parasitics, until one finds nothing to do, at most three
  times.

Planted trees for the top's scan enable, scan mode and core reset
  At the top, ``scan_en``, ``scan_mode`` and ``rst_core_n`` (``HFN_PORTS``)
  are buffer trees, as the reset synchronizers' outputs at both levels and the
  partition's ``scan_en`` already were. The existing buffers and inverters of
  the net are removed. Its loads are cut by place into groups of at most
  eight, each group gets an ``sg13g2_buf_4`` at its centre, and the buffers are
  grouped in the same way with ``sg13g2_buf_8`` up to the root, where an
  ``sg13g2_buf_16`` stands beside the driver. A load on a
  partition counts at its pin, which lies on the partition's south edge. A
  leaf whose loads lie more than 300 um apart is halved until none does
  (``HFN_LEAF_SPAN``). At the top no net above the leaves spans more than
  1,600 um either (``HFN_UPPER_SPAN``). A group wider than that is halved, an
  item left alone goes up a level without a buffer, and repeaters carry the
  tree from the port towards loads farther away. The nets that the tree's
  upper buffers drive, down to the inputs of the leaf buffers, are routed at
  twice the spacing (rule ``hfn_double_spacing``), and repair keeps the trees
  as built.

  The three ports enter at the east edge, and the farthest loads lie 6.2 mm
  to the west, beside the receiver. With the 0.75 ns transition limit a net
  of the tree can span about 1.6 mm, so these trees are deeper than four
  levels. Each port drives an ``sg13g2_buf_16`` beside it, since the port's
  driving cell is weak. Without that buffer repair strung ten buffers along
  the 1.6 mm from ``rst_core_n`` to its tree, and a first build with a single
  net from each root to the upper buffers broke the transition limit by up to
  1.68 ns. Release 1.3 has the following trees (final layout of run X2, depth
  and insertion at the slow corner from the reset trees report):

  .. list-table::
     :header-rows: 1
     :widths: 20 12 12 18 38

     * - Port
       - Loads
       - Buffers
       - Depth
       - Insertion delay
     * - ``scan_en``
       - 1,226
       - 191
       - 6 to 8
       - 1.483 to 2.110 ns
     * - ``scan_mode``
       - 13
       - 13
       - 4 to 7
       - 1.124 to 1.991 ns
     * - ``rst_core_n``
       - 11
       - 16
       - 5 to 6
       - 1.467 to 1.728 ns, +7.971 ns against its 10 ns bound

Other ways were tried and not taken:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tried
     - Outcome
   * - every signal net over 200 um at twice the spacing before global
       routing
     - 2,116 nets. The global router dropped the rule on 1,001 of them for
       lack of room. Detailed routing took 9.5 minutes, and 68 routing
       violations remained after the ECO route.
   * - every signal net over 500 um at twice the spacing before global
       routing
     - 746 nets, the rule dropped on 534. Detailed routing took 13 minutes,
       and 13 routing violations remained.
   * - a spacing round without the transition limit
     - The neighbours that the router moved cost up to 0.84 ns of coupled
       setup slack, and the repair round left 11 routing violations.

Planted faults
~~~~~~~~~~~~~~

The top's sign-off configuration holds a planted fault for each of the two
checks, which sign-off's fault check builds and runs. Each build first runs its
check on the clean copy to choose its target, and that verdict is ignored.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Fault
     - Change
     - Must fail
   * - ``worst_path_coupling_raised``
     - Each coupling capacitor of the nets on the worst coupled setup path is
       raised in place, in the parasitics files of the level that holds each
       net (the flow's extraction and sign-off's, of the top and the
       partition). The factor is ``1 + s / d`` (at least 2), where ``s`` is
       the path's slack and ``d`` the delay that the doubled coupling of the
       late reading added to it, so that the late reading loses about twice
       the slack.
     - ``make check-crosstalk-delay``
   * - ``reset_net_coupling_tenfold``
     - Of the clock/reset nets in the flat figures of ``func`` that reach a
       ``RESET_B`` pin, the one with the highest peak has its coupling raised
       tenfold, in its entries and its neighbours', with each net's total, in
       the parasitics files of the level that holds it (a partition net in
       every copy). The reset trees' nets, at twice the spacing, stay under
       the bar with tenfold coupling, so the net is a tie net that holds the
       resets of spare flops.
     - ``make check-crosstalk-glitch``

Timer behaviour behind the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parasitics read under one ``read_spef -name`` keep only the last file, which
leaves one partition copy of four under a name, and a scene takes one named
parasitics file for each side, not a list. Reads with ``-min`` and
``-max`` and no name do accumulate, each read under ``-path`` adding its
copy. The delay check therefore reads each file once for each side of the
session's one scene and names none. In the ECO stage each scene reads its
corner's file for both sides in the same way, because the timer stopped on
one file read under two names.

The plain reading runs in a session of its own. A plain scene beside the
coupled one timed hold up to 20 ps away from a plain session, and with the
readings in the other order the timer crashed.

The reduction factor scales the coupling capacitance whether or not
``-keep_capacitive_coupling`` is given, and the timer counts the scaled
coupling as capacitance to ground. The coupled reads of the checks and the
ECO stage give both options, and the plain reading gives neither.

Test
----

Every flop of the RTL is a scan flop, and only the spare flops (see Spare
cells) stand outside the chains. There are 11 chains, one clock domain each, stitched
by location after the first global placement. No chain ends on a
synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - ``scan_in`` / ``scan_out`` bit
     - Clock in shift
     - Chain
   * - ``2p + j`` (``p`` = 0 to 3, ``j`` = 0, 1)
     - ``clk_core``
     - partition ``p``, chain ``j``, through its south pins, the
       partition's flops split into two chains of equal length
   * - 8
     - ``clk_core``
     - top core logic (618 cells at the first placement)
   * - 9
     - ``clk_scan``
     - byte domain (391 cells)
   * - 10
     - ``clk_apb``
     - APB registers (207 cells)

The partitions' chains are wired through the top in the RTL. The top's own
``scan_out`` bits are tied to 0 in the RTL and connected when the chains are
stitched. Clock gates are the kit's ``sg13g2_slgcp_1`` behind the
``clock_gate`` wrapper, with the test enable driven by ``scan_en``, so they
are transparent in shift. The reset synchronizers, including
``reset_sync_assert``, pass their port through when ``scan_mode`` is 1, so
shifting never clears a chain. Shifting toggles the SRAM inputs, so the
lookup tables and the frame buffer hold no valid data after a scan test.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix can be made later on
the metal and via layers alone. The mix follows the fixes that this RTL would
most likely need. An inverted or gated condition takes an inverter, a NAND2
or a NOR2, or an AND-OR or OR-AND gate. A changed reset value or one more
register stage takes a flop with reset, a mux on a select takes the 2:1 mux,
and a clock-gate enable takes the clock gate. Every cell is of a drive strength
that can drive a net across a partition.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell
     - Kit cell
     - In each cluster
   * - inverter
     - ``sg13g2_inv_4``
     - 1
   * - buffer
     - ``sg13g2_buf_8``
     - 1
   * - NAND2, NOR2
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
   * - AND-OR (a1·a2 + b)
     - ``sg13g2_a21o_2``
     - 1
   * - OR-AND-invert, the kit's only OR-AND
     - ``sg13g2_o21ai_1``
     - 1
   * - 2:1 mux
     - ``sg13g2_mux2_2``
     - 1
   * - clock gate with test enable
     - ``sg13g2_slgcp_1``
     - 1
   * - flop with asynchronous reset
     - ``sg13g2_dfrbp_1``
     - 2
   * - tie cells for the inputs
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3 and 1

A cluster stands wherever the logic stands. The core is cut into square tiles
(350 um in the partition, 400 um at the top), and every tile that holds at
least 3% of the level's logic cells gets one cluster at the centre of those
cells. Buffers, inverters and tie cells are not counted, since repair moves
and replaces them. At the top, one more cluster stands under the middle of
each partition's south pins, where the broadcast registers drive the
partition, and one beside the APB read registers at the east edge, where
the APB ports are. The clusters are added after the first global placement, once the
scan chains are stitched, and are legalized with the rest.

The spares add the following to each level (runs P14 and T10). Area is the
cells' LEF size, and leakage is the typical corner's cell leakage from the
kit's Liberty. The partition's spares stand in each of its four copies as
well. The reach is the Manhattan distance from a logic cell (buffers,
inverters and tie cells aside) to the centre of the nearest cluster.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``column_partition``
     - ``pyrenees_tcon`` (own cells)
   * - clusters
     - 9
     - 9
   * - spare cells, and tie cells
     - 90 and 36
     - 90 and 36
   * - spares against the synthesized cells
     - 1.3% (of 6,672)
     - 1.7% (of 5,175)
   * - cell area
     - 2,384 um2
     - 2,384 um2
   * - leakage, typical corner
     - 33 nW
     - 33 nW
   * - power of the clocked spare flops, workload frame
     - 0.095 mW
     - 0.096 mW
   * - reach, 99% of logic cells and farthest
     - 363 um and 426 um
     - 261 um and 480 um

The ``doc/spare_cells.csv`` table lists every spare of both levels with its
cell, cluster and place. It is written by ``flow/handoff/spare_cells.py``
from the final layouts, and sign-off compares it with one made from the
layout that it judges.

Every spare input is tied low by a tie cell with at most eight loads, and the
flops' resets are tied high, so that they are held inactive. The flops' clocks
are on the level's ``clk_core`` tree, and their data inputs are tied low. The
clock gate's clock is tied low, since no register stands behind it. Outputs
are open. Spare names start with ``spare_`` and the cluster number
(``spare_c03_nand2``), so that a later fix can name them. Repair and sizing
keep every spare but the flops, which the clock tree builder must be free to
reach. The spare flops are on no scan chain, and the scan shift check names
and counts them.

Sign-off needs no setting for the spares. Its structure check passes with
their constant inputs and open outputs, its equivalence checks compare the
final netlist with the synthesized one and the RTL at the ports, where no
spare reaches, and LVS reads them from the layout and the netlist alike.

A fix takes up a spare by the metal layers alone. The spare's input is
disconnected from its tie net and connected to the new signal, the output is
connected to the load, and only the nets whose pins changed are routed again.
A spare flop already has its clock and can take a reset by its ``RESET_B``
net.

Verification
------------

The top-level testbench ``pyrenees_tcon_tb`` sees only the ports. A DSI host
drives the lanes, an APB master the registers, and a monitor on each column
bus collects the slots. The reference model (package ``tcon_model_pkg``) is
written from this specification. It decodes each burst as the core will
receive it and keeps the line counter, the frame length, the frame store and
both lookup tables, so it predicts every slot of every line time with its row
and its beats. It also counts the analog entries that the host timing needs,
and a run fails if that count exceeds ``ANALOG_ROWS``. While a run is locked to
the model, each line time is compared slot by slot, and after a reset every
slot must carry a row that the model holds. Every ``row_strobe`` must come with
the column latches and name a row below 480. Each run ends by comparing the
sticky ``STATUS`` bits with the model and by reporting ``slot_to_beat_cycles``.
The host ends every burst with an HS-trail of 28 to 54 UI, the D-PHY limits
at 400 Mb/s, taking each length once a round in a seeded order that starts
with both limits, and a run that did not send both fails.

.. list-table:: Runs of the top-level testbench
   :header-rows: 1
   :widths: 18 48 34

   * - Run
     - Stimulus
     - Further checks
   * - ``+test=workload``
     - a frame of 480 rows and 16 blanking lines at a pitch of 720 cycles,
       which fills the frame store, then the measured frame at 1,680 cycles
       (section Throughput)
     - ``row_writes_per_line``, the activity for power between
       ``frame_start_ns`` and ``frame_end_ns``, the measured frame's bounds
   * - ``+test=porch``
     - a 262-row frame with windows of 257 and 259, 16-row frames at
       pitches of 720 and 1,736, with ``LINE_TIMER`` one cycle short, and
       with silent blanking lines. With ``LINE_TIMER`` = 1,000,
       ``PLANE_W1`` = 2 and ``PLANE_W2`` = 4, lines overtaken by their next
       line start: a second HSYNC start 11 to 18 link bytes behind the first
       with a blanking packet of 1 to 8 bytes between them, and a pixel line
       alone 13 to 0 cycles before the timer's expiry, then two checked
       frames
     - ``FRAME_LINES``, the top bit of the bank address, no analog entry
       left held
   * - ``+test=lookup``
     - swap, partial update, second swap, a write while pending, an APB
       reset during shadow writes, shadow reads right after writes at the
       same and the next entry and during the copy, a core reset during the
       copy
     - every shadow entry read back
   * - ``+test=registers``
     - every register, unmapped addresses, partial strobes, accesses during
       each reset and in the first cycle after it
     - ``PSLVERR`` and wait states
   * - ``+test=core_reset``
     - a core reset alone in mid-frame, all three resets together, all
       three in mode ``shift`` (``scan_mode`` = 1) with the clocks stopped,
       and a core reset in mid-slot with ``scan_mode`` = 1, every clock
       running and ``clk_scan`` at 40 ns. With ``DSI_CONFIG`` away from its
       reset values, a core reset alone followed by a cut line and lines (f),
       and a ``DSI_CONFIG`` write in mode ``shift`` on ``clk_scan`` followed in
       ``func`` by a cut line, lines and a line of the earlier values (h)
     - tables and windows kept, every output at its reset value with no
       clock edge, no slot while ``scan_mode`` stays 1, ``row_strobe`` and
       the column buses 0 from the mid-frame reset to row 0 of the next
       frame, ``row_line`` ``LINE_TIMER`` cycles apart with no host traffic
   * - ``+test=phy_reset``
     - PHY resets inside a pixel line, at rest and inside a 640-byte packet
       of another virtual channel with this display's VSYNC start within
       1 us of the release (e), a pixel line cut short before the VSYNC
       start, and with ``DSI_CONFIG`` away from its reset values a PHY reset
       alone followed by a cut line and lines (f)
     - ``truncated`` only for the accepted line, the frame after (e)
   * - ``+test=apb_reset``
     - an APB reset alone in mid-frame, and with ``DSI_CONFIG`` away from its
       reset values an APB reset alone between two lines followed by a cut
       line and lines of the reset values (f)
     - the core keeps its table
   * - ``+test=reset_sweep``
     - core and APB resets stepped one core cycle at a time across a
       ``LINE_TIMER`` write, core and PHY resets across a VSYNC start, core
       resets released at two points of a pixel burst, and a ``DSI_CONFIG``
       write swept one byte clock at a time from 10 before to 10 after the
       header of a cut 640-byte packet, with a second burst at the shortest
       gap (g)
     - line times after each reset, the byte side and the core agreeing on
       each packet (g)
   * - ``+test=random_start``
     - all resets together from a random start state
     - register reset values
   * - ``+test=link_errors``
     - header errors at every bit, checksum errors, pixel-type packets of
       600 and 1,664 bytes, odd packet lengths, lane skew, other channels
       and types, bursts cut inside a pixel line (c), a blanking packet,
       another channel's pixel line (a), 640-byte generic long and blanking
       packets of this channel (b) and a 600-byte pixel-type packet (d), each
       followed at the shortest gap by a line start and a line, a burst that
       starts during a line's padding with other packets ahead of the line
       start (i), two pixel lines in one line time; a burst ending in a
       VSYNC end and an EoTp, lines cut after pixels 200 and 635, VSYNC
       starts cut after one and three header bytes and a pixel line's header
       cut after three, and a line that began on lane 1, cut short, with a
       VSYNC start 650 link bytes after its line start
     - the error bits of ``STATUS``, level 0 from a cut line's first
       missing pixel, no event from a cut header
   * - ``+test=tall_frame``
     - a frame of 520 pixel lines with blanking lines, from a host whose
       clock is 400 ppm slow, so the FIFO leaves idle cycles inside lines
     - no slot and no ``row_strobe`` above row 479, ``row_overflow``,
       ``FRAME_LINES``, the next frame

The letters (a) to (i) name the cases of release 1.4 for cut packets and the
byte side's copy of ``DSI_CONFIG``. The shortest gap is the shortest LP-to-HS
sequence after a cut burst that the receiver's model takes (one bit time each
of stop state, LP-01, LP-00 and HS-0 after the trail). Cases (a), (b) and (e)
fail on release 1.3, whose byte side padded every cut packet of 640 bytes, and
so do (g) and (i), which rest on the same fix (record F1). Every run fails on
release 1.4's RTL, which passed the HS-trail to the packet layer, and the
overtaking cases of ``porch`` leave an analog entry held there (record F2).
The case at a pitch of 650 link bytes passes as well with a padding that
starts one byte clock later, so no run tells that start apart (record F2). The
bench is built with assertions on, and the stability of the copy's bundle is
asserted in ``dsi_config_send``. Sign-off's bench check measured the runs at
38.4 s of CPU together at the top, within its 40 s, with other work on the
machine (record R8).

Planted faults in the top's sign-off configuration must each fail the run
that carries their case: every cut 640-byte packet padded on the byte side
again (``cut_packets_padded``, ``link_errors``), the read side's PHY-reset
padding by the word count alone (``phy_reset_padding_by_length``,
``phy_reset``), the core's acceptance by its live ``DSI_CONFIG``
(``line_accept_by_live_config``, ``reset_sweep``), the trail delayed but not
dropped (``trail_bytes_passed``, ``link_errors``), and line starts that do
not wait for a line's first pixel (``line_start_before_first_pixel``,
``porch``). A sixth, ``request_bundle_reset``, clears the request bundle with
the APB side's link reset again and must make the project's reset-domain check
(``make check-reset-domains``) fail; that check lists every register that
loads from a flop which another clock domain's reset clears asynchronously.

The partition's testbench ``column_partition_tb`` drives the partition's pins
with what the top cannot send, and checks every beat, ``entry_overrun`` and
``slot_miss`` against its own model.

.. list-table:: Runs of the partition's testbench
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus
   * - ``+test=entries``
     - both entries filled, a third row that overruns and whose slot misses
       with zero beats, entries freed and taken again 10 cycles after their
       slot, analog slots right after the last kept pixel
   * - ``+test=banks``
     - plane reads in the cycles in which the incoming row's word groups
       complete, so that writes wait in the staging registers
   * - ``+test=reset``
     - pixels and slots in the cycles around the reset release, a row number
       that changes inside a line, a reset in mid-traffic, partitions 2 and 3

The partition's sign-off takes the top-level testbench as its main bench, with
``u_partition0`` as the design, and the partition's testbench as an extra
bench. The mutants below change no port of the assembled design, so no run of
the top-level testbench can catch them. The table was worked again on release
1.4's RTL, whose draw differs from release 1.3's in one mutant of the byte
side's copy (``take_toggle`` stuck at 0 in ``send_seen != take_toggle``, so
that every second transfer is never taken). The bench of release 1.3 missed it
and the new cases catch it in ``core_reset``, ``apb_reset`` and
``reset_sweep``. The survivors are those of release 1.3 (record V1). On
release 1.5's RTL the draw holds two more mutants of the new logic that
survived the bench at first (record V2). The scan bypass of the core side's
APB-reset synchronizer with its port input stuck at 1 is now caught by
``apb_reset``, which asserts the APB reset alone in scan mode after a swap.
The trail search's reference byte with bit 7 stuck at 1 at the oldest delay
stage still survives (table below); the trail cases of ``link_errors`` now end
lines on trails of all zeros as well, which catch the same change at every
stage, applied by hand, but not at the oldest stage alone. Each survivor below
was taken up again with stimulus aimed at its reason, and the runs keep that
stimulus.

.. list-table:: Mutants of the top that no input sequence tells apart
   :header-rows: 1
   :widths: 20 46 34

   * - Mutant
     - Reason
     - Stimulus run against it
   * - ``pixel_fifo``, bit 3 of the decoded write pointer inverted
     - Inverting the top bit adds 8 modulo 16. The read pointer is loaded
       only from the decoded value (the flush after every reset and during a
       PHY reset) and then counts by one, so both pointers carry the same
       offset, their comparison is unchanged, and the memory index uses bits
       2:0. No item is read before the first flush.
     - Core resets released at two points of a pixel burst, eight byte
       clocks apart, so that the write pointer's top bit differs between the
       restarts (``reset_sweep``), and a PHY reset inside a pixel line
       (``phy_reset``). Not caught, because the flush reloads the read
       pointer before any item is taken.
   * - ``u_partition1``, bit 9 of the column count stuck at 0
     - Partition 1 counts 864 to 1,023, then 0 to 160, where it holds. Bit 9
       is set only from 864 to 1,023, which the mutant turns into 352 to 511.
       Neither range passes any compare of the count (below 160, equal to 63,
       127, 159 or 160), and both wrap to 0 at the same pixel. A line start
       reloads 864, idle cycles hold both, and a count past 1,024 pixels
       holds at 160. Only ``partition_index`` = 3 (544 turned into 32) tells
       them apart, which the partition's testbench drives.
     - Every line shape that the top passes on: idle cycles inside lines
       (``tall_frame``), a cut burst completed with level 0, two pixel lines
       in one line time, and lines of 600 and 1,664 bytes, which are skipped
       (``link_errors``). Not caught, because the top ties the index to 1
       and gives partition 1 at most 640 pixels after each line start.
   * - ``u_partition0``, reset bypass select stuck at 0
     - The assertion clears the synchronizer at once in both, so the outputs
       go to 0 with no clock edge either way. The two differ only in the two
       ``clk_core`` edges after a release with ``scan_mode`` = 1, and then the
       top's core logic, which shares the port and the bypass, has only just
       left reset and sends no pixel and no slot for at least 7 cycles.
       With ``scan_en`` = 1 in those edges the clock gates are open, and the
       original's bank read registers load the SRAM outputs while the
       mutant's stay 0. No beat shows the difference, because a bank's read
       register is loaded again in the same edge in which a plane slot first
       selects that bank.
     - A core reset in mid-slot with ``scan_mode`` = 1, every clock running
       and ``clk_scan`` in place of the byte clock, with the buses checked
       for 40 cycles after the release (``core_reset``). Not caught, because
       the top sends nothing in the two cycles in which partition 0 is
       still in reset.
   * - ``u_table0``, read enable high during writes
     - The SRAM model then writes through to ``A_DOUT``, but no user of the
       read data register takes it after a write (section Pixel path at the
       top). The only sequence that would use it is a state load while a copy
       runs, which needs a core reset that the lookup does not see, shorter
       than the reset's minimum length.
     - Shadow reads right after writes, at the same and at the next entry,
       while ``u_table0`` is the shadow, and shadow reads while the copy
       runs (``lookup``). Not caught, because each of them reads the SRAM
       itself, and the data register passes on that read's data.
   * - ``row_scheduler``, ``frame_valid`` not reset
     - ``frame_valid`` matters only when a plane row difference is negative,
       and the wrapped row is then the difference plus ``FRAME_LINES``. After
       a core reset ``FRAME_LINES`` is 0 until the cycle that sets
       ``frame_valid``, so the wrapped row stays negative and the slot is
       skipped either way.
     - Core resets stepped across a VSYNC start after a frame, which leave
       ``frame_valid`` set in the mutant, each followed by a frame whose
       first lines have negative plane row differences (``reset_sweep``).
       Not caught, because ``FRAME_LINES`` is 0 in both until
       ``frame_valid`` is set again.
   * - ``dsi_lane_align``, bit 7 of the trail search's reference byte stuck
       at 1 at the oldest delay stage
     - The reference is the newest valid byte of the lane's delay line when
       its ``rx_active`` falls. It comes from the oldest of the 8 stages only
       if the seven newer stages hold no byte, that is if ``rx_active``
       falls with the lane's newest byte 7 byte clocks old. Within the trail
       limits of section DSI subset accepted the newest byte is a trail byte
       at most 5 byte clocks old, and the receiver's model lets ``rx_active``
       fall at most one byte clock after its last byte.
     - Lines cut 4 pixels before their end on trails of all zeros and of all
       ones on both lanes, with trails of 28 and 48 UI, and every burst with
       a trail of 28 to 54 UI (``link_errors``). Not caught, because the
       newest byte is never older than one byte clock when ``rx_active``
       falls.

One more mutant of the top changes no output: the row scheduler's comparator
with bit 3 of ``plane1_row`` inverted in ``plane1_row[9:0] < ROW_LIMIT``. The
limit is 480, 15 times 32, so the compare reads only bits 9 to 5, and bit 3
cannot change its result. Sign-off proves such mutants equivalent before it
simulates them, under a fixed limit of 20 s of CPU time a proof. On release
1.3's RTL its first, combinational proof reported the mutant unsatisfiable in
0.01 s, after 15 to 20 s of preparing the whole top, and the preparation alone
could run out. On release 1.4's RTL the combinational proof reports it
satisfiable (0.03 s), so sign-off goes on to a sequential proof, which ran out
of the limit in every run (records V1 and R7), and on release 1.5's RTL the
proof again ended at the limit with no verdict (record V2). The mutant is then
simulated, survives, and the top reads 24 of 30 against the bar of 26 on
release 1.5's RTL (24 of 29 if the proof closed).
The top's mutants item therefore stands in ``signoff/pending`` with a reason
that names the command's limit, and ``make check-comparator-mutant`` stands in
for that proof: it writes the mutant's copy of the row scheduler, synthesizes
it, and proves the netlist equal to the mutant's RTL and then to the design's.
A planted fault in the top's sign-off configuration moves the limit to 488,
where bit 3 counts, and the check then fails. While the row stands, a normal
sign-off run that loses any caught mutant of the top ends open rather than
failed; ``signoff run --release`` accepts nothing open, and fails it.
