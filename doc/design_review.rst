Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults R1 to R10. A second reading of the plan gave cases S1 to S4. The
cases D1 to D9 were found while writing the specification, by working
concrete cases through the plan and recomputing its area, pin and timing
budgets. The cases L1 to L4 came from the first synthesis and placements,
N1 to N10 from release 1.0 and the work on release 1.1, W1 and W2 from a
review of the RTL at release 1.1, X1 to X5 from the review of the plan for
release 1.2, Z1 from the review of signal integrity at release 1.2, Y1 to
Y6 from the review of the plan for release 1.4, and U1 to U6 from the defects
of release 1.4 and the review of their fixes.
Testbench runs are named by their plusargs, and runs of the flow by their
names in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The line timer restarted only at VSYNC. A 120 Hz host with blanking
       lines sends lines below 1,736 cycles apart, so it gains on the timer,
       rows pile up waiting for entries, codes are lost and old data is
       shown.
     - serious
     - Every HSYNC start begins a line time, and the timer only fills in
       missing ones. Rows are emitted in the line time after reception. The
       accepted pitch and blanking are stated.
     - ``+test=porch`` (pitch 720 and 1,680 under the timer, pitch 1,736
       equal to it), ``+test=workload``
   * - R2
     - Choosing ``ANALOG_ROWS`` by cell count alone could pick 1 entry, and a
       count of writes per line time would still read 4 at a slower line.
     - serious
     - The value is 2 or 3. The bench counts row writes per 1,736 cycles.
     - run S1 (first synthesis count), goal ``bench_row_writes_per_line``
       from ``+test=workload``
   * - R3
     - A swap left the old table in the shadow, so a partial update followed
       by a swap showed stale entries. Writes between a swap request and the
       frame start mixed two tables.
     - serious
     - The hardware copies the new active table into the shadow after each
       swap. ``swap_pending`` covers request to end of copy, and lookup
       writes while it is set end with PSLVERR.
     - ``+test=lookup``
   * - R4
     - Packing each plane contiguously put plane 1's first beat across three
       words, which made the latency 6 and left no spare cycle.
     - minor
     - Plane ``p``'s first 128 bits are words ``2p`` and ``2p+1``, the tails
       share words 6 and 7.
     - ``slot_to_beat_cycles`` of ``+test=workload``, every kind and
       partition
   * - R5
     - An APB access during a core reset hung with PREADY low, or was
       accepted and lost.
     - serious
     - The core reset is synchronized into ``clk_apb``. Core-side accesses
       end at once with PSLVERR while it is seen, and either reset drops open
       handshakes.
     - ``+test=registers`` (accesses during each reset and in the first
       cycle after it), ``+test=core_reset`` (all three resets together at
       the minimum length)
   * - R6
     - A core reset alone returned the table select and the windows to their
       reset values while the APB registers still showed the new ones.
     - serious
     - The APB registers are the master copy and are sent again after every
       core reset, before the next frame is accepted.
     - ``+test=core_reset``
   * - R7
     - In shift a reset synchronizer's second stage carries pattern bits and
       clears its domain, so a 0011 pattern never passes.
     - serious
     - Synchronizers pass the port through when ``scan_mode`` is 1, reset
       ports are held inactive and the PHY's control inputs are held.
     - scan shift simulation of every chain (not written yet)
   * - R8
     - The rotated banks' Metal4 supply stripes run parallel to the Metal5
       straps, so no strap crosses them.
     - serious
     - The banks are fed from TopMetal1 straps through via stacks, with a
       strap pair over the band of short ``VDD!`` stripes.
     - grid and IR-drop checks in sign-off, the flow's unconnected-supply
       check after the grid
   * - R9
     - The locked cell ceilings are about twice the estimate, so a netlist
       half again too large passes.
     - raised, not adopted
     - The ceiling only guards against gross growth, because synthesis
       settings move the count by about half. The size is held by the first
       count, the ``ANALOG_ROWS`` rule and the die area at RTL freeze.
     - run S1 and the cell count at every synthesis
   * - R10
     - The plan quoted 0.85 ns hold for the bank data inputs, but the slow
       Liberty gives 1.05 ns.
     - minor
     - The plan uses 1.05 ns and places hold delay cells in the bank
       channels (recounted in D1).
     - hold at the slow corner into the SRAMs in sign-off timing (run P10
       shows -0.56 ns at the data inputs before the clock tree)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With 480 rows, 20 blanking lines and ``PLANE_W1`` = 69, plane 1 of row
       450 is due at line 19 of the next frame. Wrapping by 480 rows picks
       row 430 there, so row 450 keeps plane 0 for 89 line times instead of
       69 and the bottom of the picture steps in brightness. The plan also
       issued analog and plane 0 slots in blanking for rows that do not
       exist.
     - serious
     - The line counter runs through blanking and plane rows wrap by the
       measured frame length. Rows above 479 are neither broadcast nor
       issued.
     - ``+test=porch`` (24-row frames with 1 to 4 blanking lines and windows
       of 5 and 11, so most plane slots wrap), ``+test=workload`` (496 line
       times in 833,280 cycles, no slot for a row above 479)
   * - S2
     - ``rst_core_n`` clears the lookup SRAM's address and control registers
       at once, inside the SRAM's 0.85 to 0.92 ns address hold window after
       a clock edge. A violated access can disturb stored entries, or write
       a wrong one during an APB write or the copy, and nothing reloads the
       table after the reset.
     - serious
     - The registers at the lookup SRAM's pins are reset by a synchronizer
       whose assertion also waits for ``clk_core`` edges, so their outputs
       change only just after an edge. The 400 ns minimum reset covers its
       two edges.
     - hold into the lookup SRAMs in sign-off timing at slow and fast, on
       which the reset is a timed path from a clocked register.
       ``+test=core_reset`` checks the tables after a core reset mid-frame,
       though RTL simulation cannot show a hold fault.
   * - S3
     - After one swap table 1 is active. Software writes 100 of 256 levels
       into table 0, then ``rst_apb_n`` alone returns the select to 0. When
       it is sent to the core, the half-written table goes live without a
       swap. A test with both tables equal does not see it.
     - serious
     - After an APB reset the APB side first loads the table select and the
       pending state from the core, and only then accepts accesses and sends
       registers.
     - ``+test=lookup`` (APB reset during shadow writes after a swap, then
       ``STATUS`` and the next frame checked), ``+test=registers`` (access
       in the first cycle after the APB reset)
   * - S4
     - A core reset stops the copy after a swap with 100 of 256 entries
       copied. Nothing restarts it, so ``swap_pending`` either never clears
       and every later lookup write fails, or it clears over a mixed shadow
       that the next swap puts on display.
     - serious
     - ``swap_pending`` stays set through the core reset and is sent again
       with the other registers. The flip and the whole copy repeat at the
       next VSYNC start, and only a completed copy clears the bit.
     - ``+test=lookup`` (core reset 60 cycles after the VSYNC start that
       begins the copy, then every shadow entry read back)

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan counts about 2,200 hold delay cells (37,000 um2) per
       partition for 2,048 data and mask inputs. A partition has 512 such
       inputs, and the mask is tied in the wrapper. Data and address need
       about 300 cells (5,000 um2), so the partition estimate is about 1,900
       cells high, which bears on the ``ANALOG_ROWS`` choice.
     - minor
     - The specification counts data and address inputs only. The measured
       count decides.
     - run S1
   * - D2
     - A host at pitch 1,736 with ``LINE_TIMER`` = 1,736 has its HSYNC reach
       the core a cycle after the timer expired. It began a second line time
       18 cycles later, and every later row of the frame was numbered one
       higher.
     - serious
     - A line start event in cycles 0 to 16 of a line time that the timer
       began is absorbed: it begins no line time and restarts the timer.
     - ``+test=porch`` (pitch 1,736 with ``LINE_TIMER`` = 1,736)
   * - D3
     - ``rst_phy_n`` resets the FIFO write pointer while the core keeps
       reading. The read side sees several Gray bits change at once and can
       read items never written, such as a false VSYNC start. A core reset
       alone, with the byte clock stopped, left the two pointers apart.
     - serious
     - The core sees the PHY reset two stages ahead of the write pointer and
       flushes the FIFO while it is seen. After a core reset the read side
       takes the write pointer as it stands. Neither pointer is read across a
       reset as items.
     - CDC check in sign-off, ``+test=phy_reset``, ``+test=core_reset``
       (all three resets together)
   * - D4
     - After ``rst_core_n`` rose, ``core_in_reset`` cleared before the resend
       ended. A lookup write in that window reached the core while its select
       was still 0 and landed in the table about to become active.
     - serious
     - Accesses that need the handshake wait until the resend is complete.
     - ``+test=registers`` (access in the first cycle after release)
   * - D5
     - With ``PLANE_W2`` = ``N - 1`` the old plane 2 of row ``r`` is read in
       the line time in which row ``r`` of the next frame is written, and
       can be read after its new words.
     - minor
     - The accepted range is ``PLANE_W2 <= N - 2``.
     - specification, section Host timing accepted
   * - D6
     - One analog entry was said to give 90 Hz. In this pipeline one entry
       overruns on every row for a host that sends its pixel packet directly
       behind the HSYNC start, at any pitch, and works at 120 Hz for a host
       that leaves 6 more bytes between them.
     - minor
     - None needed, because one entry is excluded. The specification states
       the figure that this design gives.
     - run S1
   * - D7
     - A lookup write with ``PSTRB[1:0]`` other than 11 cannot update one
       byte, because the SRAM's bit mask is tied.
     - minor
     - Such a write ends with PSLVERR and changes nothing.
     - no run yet (``+test=registers`` tests partial strobes on
       ``LINE_TIMER`` only)
   * - D8
     - The east edge has 115 pins, and partition 3 leaves only a 10 um
       margin at the east edge, so pins above the strip could not be routed
       to the top logic.
     - minor
     - The east pins are placed in the strip (2.94 um pitch on Metal3).
     - floorplan check of the placed design (pin sides), run T1
   * - D9
     - The PHY's data change 0.6 ns after ``byte_clk`` at every corner, while
       the capture clock arrives through the mux and its tree. At the slow
       corner the insertion can exceed that and break hold at the capture
       registers.
     - minor
     - Capture registers sit at the PHY's pins, and the hold repair delays
       ``rx_*``, which have about 17 ns of setup slack.
     - sign-off timing at slow and fast. Run T1 (ideal clocks) holds the
       capture registers by 0.77 ns at fast.

Two further cases need no fix. An asynchronous partition reset can disturb a
frame-buffer word in mid-access, but every word is rewritten before it is read
again, since wrapping plane slots are skipped until a frame length is
measured (covered by ``+test=core_reset``). Scan shifting toggles the SRAM
inputs and destroys the lookup tables, which software reloads after any scan
test (stated in the integration notes).

Resets in each cycle of a transfer between clocks and from a random start
state have no testbench run yet.

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan's cell estimates are high. It gives 14,000 cells a
       partition, 13,000 at the top and 3,900 an analog entry. The first
       synthesis gives 8,863 for a partition with three entries, 5,150
       for the top and about 2,190 for an entry. An entry is a shift register that takes one code for each kept pixel,
       so it has no write decode. The banks' bit masks are tied, so there
       is no mask logic and the masks need no hold delay cells. With
       31,846 cells for two entries and 40,602 for three, both totals are
       far below 69,000.
     - minor
     - None to the design. The rule still selects three entries, as the
       nearer total, and nothing is added to reach a size. The die height
       follows the measured area at RTL freeze.
     - run S1, and the cell count at every synthesis
   * - L2
     - The plan's partition grid joins each Metal5 strap over the logic
       strip to the Metal1 rail under it. The via stacks along the whole
       strap close Metal2 to Metal4, and global routing of the placed
       partition overflows in 11,947 cells of the routing grid, almost all
       vertical, in a full-width band under every strap pair. The Metal2
       capacity falls by a quarter (141,966 to 106,970).
     - serious
     - The Metal5 straps join TopMetal1 only, and the rails are fed by the
       via stacks under the TopMetal1 straps. The same floorplan without
       Metal5 straps routed globally with 1 overflow and in detail with no
       violation.
     - global-route overflow of the next partition run on the changed grid
       (not run yet), grid and IR-drop checks in sign-off. Cause in record
       P1 to P10.
   * - L3
     - The plan took about 2.6 ns for the 4.8 mm broadcast and slot
       crossing. At the first top placement the slot command reaches
       ``u_partition3`` at 6.74 ns through six inverter repeaters, 0.24 ns
       past the partition's 6.5 ns input budget. The flat path has 2.25 ns
       of slack, because the partition's input path needs 0.70 ns.
     - minor
     - Open. The crossing must come within 6.5 ns after the top's repair.
       The spare latency cycle remains for a repeater register if it
       cannot.
     - run T1, port budgets and flat timing in sign-off
   * - L4
     - With three entries the count rule of R2 is met, but no host timing
       fills the third entry. Row ``a`` takes an entry when its first pixel
       arrives, about 6 cycles after its line start, and frees it 10 to 14
       cycles after the next line start; row ``a + 1`` arrives in that next
       line time and takes the other entry, and row ``a + 2`` finds the first
       one free again. Two pixel lines in one line time start a new line
       time, and lines above 479 or before the frame's row 0 are not
       broadcast, so at most two entries are ever full. The third entry's
       logic (about 2,150 cells in each partition) is never occupied, and no
       run of the top-level bench reaches its mutants.
     - serious
     - Fixed. ``ANALOG_ROWS`` is 2, the planned value and the smallest that a
       burst-mode host needs. The count rule is withdrawn, the RTL freeze is
       declared again at this change, and the outline is derived again from
       54% utilization (6,400 x 1,642 um).
     - the partition's own bench (``+test=entries`` fills both entries, and
       a third row overruns and misses), the row writes per line time of
       ``+test=workload`` and the model's count of full entries, which every
       run holds to two, and the layouts on the new outline (the runs after
       P13 and T9)

The recomputed budgets hold apart from L3. At the first placement (run P10)
the partition fills 72% of its core with its banks, its 181 pins fit its
edges, and the bank reads into their registers have 1.62 ns of setup slack at
the slow corner with 5% OCV and 0.3 ns uncertainty.

Findings for release 1.1
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The top's mutant verdict of release 1.0 had one mutant to spare.
       On a clean machine under the load of ``make signoff THREADS=8``
       the proof that mutant 9 changes nothing did not finish within its
       time-out, the undecided mutant counted as a survivor, and the top
       failed with 25 of 30.
     - serious
     - The top's configuration gives every proof four times its time-out
       (``patience``), and the main bench gained stimulus for the
       survivors (the specification's Verification section lists each
       attempt).
     - the top's mutant check in runs T10 and R2, mutant 9 proved and
       replaced in ``mutants/mutants.csv``
   * - N2
     - Spare cells against the project's scan shift check and sign-off's
       ``constrained`` check. The scan replacement and stitching take
       every flop they find, the scan check failed on a scan cell on no
       chain, and a register with a tied clock is unconstrained.
     - serious
     - Spares are added after the stitching as plain flops, with their
       clocks on the tree and their resets tied inactive. The scan check
       names and counts the spare registers that it leaves out and fails
       on any other register without scan.
     - the scan shift check at both levels and its planted fault
       ``spare_register_on_no_chain``, sign-off's ``constrained`` check in
       runs P14 and T10
   * - N3
     - The ECO stage repaired hold only below zero and to a margin of
       0.03 ns, so the base of a metal-only fix could hold 4 ps of hold
       slack (run P13).
     - serious
     - The stage acts on every hold end under 0.05 ns at slow, typical and
       fast, and pads it to 0.06 ns. Both levels carry a goal of at
       least 0.05 ns of hold at sign-off, and the flat timing check
       holds the same bar.
     - run E1, the goals in runs P14 and T10, the flat timing check
   * - N4
     - The record was made after the clean run, so the record check of a
       clean checkout compared a new layout with the old figures.
     - minor
     - Each release records both levels on the candidate build and
       commits the figures first. The clean run then confirms them.
     - the record check of run R2
   * - N5
     - The top's bench had 11 runs of the twelve that sign-off allows, and
       took 57 s where sign-off asks for under 40 s.
     - minor
     - New stimulus went into the existing runs. The workload run fills
       the frame store with a first frame at a 720-cycle pitch and measures
       only the second, whose bounds it prints for the power window, so it
       takes 12.0 ms of simulated time where it took 16.8 ms.
     - the bench check in runs T10 and R2
   * - N6
     - The flow's own hold figures disagreed with sign-off's by about 50
       ps (run P13, the fast corner at a frame-buffer data input). The
       platform's wire values give each cut a tenth of the technology
       LEF's resistance, and the flow read its nominal extraction at
       both corners.
     - serious
     - The flow takes the LEF's cut resistance, scales its estimates and
       its extraction by sign-off's factors at each corner, and extracts
       with one layer of context. Paths between registers and macros then
       agree within 20 ps. Port paths and the top's reset chain stayed
       outside 20 ps until finding N10.
     - run H1, and the comparison in runs P14 and T10
   * - N7
     - The partition's reset reached the analog entries through a chain of
       about 40 buffers grown by repair (6.4 ns of the 8.0 ns arrival).
     - minor
     - The reset and scan enable nets of both levels are built as buffer
       trees from their roots after the first placement, and kept from
       repair.
     - ``make reset-trees`` on runs P14 and T10
   * - N8
     - The top's antenna script said that the partition's abstract carries
       no antenna figures, while the abstract carries them on every
       signal pin.
     - minor
     - The script's comment and the integration notes were corrected, and
       a check of the project runs the kit's antenna deck on the top's GDS
       in the stricter reading where only a diode protects a gate.
     - run A1, the ``antenna-edge`` check and its planted fault
       ``edge_diode_removed``
   * - N9
     - The top's tree builder copied the byte clock mux to share its load.
       The generated clocks of the byte domain are defined on the mux's own
       output, so the registers behind the copies took the master clocks,
       and the shift mode's bounds on the crossings matched no path.
     - serious
     - The tree builder makes no copies of gates in the clock network.
     - sign-off's ``exceptions`` check in run T10
   * - N10
     - The flow's final figures stayed up to 72 ps from sign-off's on port
       paths and on the top's reset chain. Its final report chose the port
       budgets' reference register with both corners loaded (and at the
       top before the parasitics), read output budgets from the other side
       of that register's clock with credit for the shared clock path, and
       its extraction gave short nets more coupling and long nets less
       than sign-off's under every setting tried.
     - minor
     - Each level's final layout is extracted with the extractor and rules
       that sign-off uses and timed one corner and mode a session, with the
       parasitics read first and the port budgets read as sign-off reads
       them. The flow's repairs keep its own, more pessimistic, reading.
     - run H2, and the final figures of run R3

Review of the RTL at release 1.1
--------------------------------

The RTL of release 1.1 was read against the interface document, the
specification and the requirements for functional defects that a metal-only
fix could mend. No serious defect was found.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With ``DSI_CONFIG`` at its reset value and the core running, one
       burst carries an HSYNC start and a blanking packet (0x19, word count
       100) and ends 20 bytes into its payload. ``STATUS.truncated`` reads 1,
       although the interface document sets it only for a pixel line cut
       short and the specification drops other packets cut short. The byte
       side closes every passed long packet cut short with a truncation
       status item, and the core took the event from any such item. A
       640-byte packet on virtual channel 1 cut short by the burst end or by
       a PHY reset, a pixel-type packet of another word count cut short
       (which sets ``length_error`` as well), and a pixel line cut short
       while the core waits for a VSYNC start do the same.
     - minor
     - The event is taken only from a status item that closes an accepted
       line (``in_line``, still 1 in that item's cycle). The fix is one AND
       gate, made as a metal-only ECO on the layout of release 1.1, which
       becomes release 1.2 with ``ID`` revision 0x02. The byte side still
       pads a cut 640-byte packet of another channel at the link rate, so a
       burst that starts during that padding is dropped whole. This stays a
       limit of release 1.2, because its fix needs more than spare gates.
     - ``+test=link_errors`` (the blanking packet, the other channel's line
       and a 600-byte pixel-type packet, each cut short and followed by a
       ``STATUS`` check) and ``+test=phy_reset`` (a pixel line cut short
       before the VSYNC start, and a PHY reset inside the other channel's
       line), which fail on the RTL of release 1.1 and pass on release 1.2.
       The fault ``truncated_without_in_line`` of the release 1.2 sign-off
       takes the ``in_line`` term out again and fails ``+test=link_errors``.
   * - W2
     - After ``rst_core_n`` is released with no pixel line sent, ``row_line``
       pulses about 1,736 cycles later (``LINE_TIMER``) and at every line
       time after, while the reset table of the interface document said
       that the row port stays 0 until a pixel line of the new frame has
       been received. ``row_strobe`` and the column buses stay 0.
       ``row_addr`` and ``row_kind`` follow the slots of each line time
       although none is issued.
     - minor
     - The interface document was wrong, not the RTL. ``row_line`` marks
       cycle 0 of every line time, and the line timer begins line times
       without a pixel line (specification, sections Line times and Slot
       commands). The row driver acts on a row only with ``row_strobe``,
       with which ``row_addr`` and ``row_kind`` are valid, and takes
       ``row_line`` as its line time reference. Gating the pulse would cost
       an ECO cell and break the testbench's line sync. The reset table now
       says that ``row_strobe`` and the column buses stay 0 and that
       ``row_line`` goes on pulsing.
     - ``+test=core_reset``, which checks in every cycle from a core reset in
       mid-frame to row 0 of the next frame that ``row_strobe`` and every
       column bus are 0, and that ``row_line`` pulses ``LINE_TIMER`` cycles
       apart with no host traffic. Every run relies on these pulses, since
       it waits for a ``row_line`` after start-up and after each reset before
       it sends the first frame.

Review of the release 1.2 plan
------------------------------

The plan for the metal-only ECO of release 1.2 (the fix of W1 and the ``ID``
revision) was read against the project at release 1.1 and the sign-off
command's documentation.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The frozen check's layer list names the layers that must stay
       unchanged. Listing the changed Metal1 to Metal3 instead fails on every
       rerouted net and never compares Metal4 and up. An exception that names
       spare cells that were only rewired matches no change and fails too.
     - serious
     - The release 1.2 configuration holds Via3, Metal4, Via4, Metal5,
       TopVia1, TopMetal1, TopVia2 and TopMetal2, with the base layers, pins,
       pin order, outline, ports and clock tree, and names no exception.
     - sign-off's ``frozen`` check of release 1.2 (run M1)
   * - X2
     - The top's own checks read the 1.1 results folder and design file, so
       either the 1.1 sign-off would judge the ECO layout against the 1.1
       RTL, or scan, reset, antenna and the other checks would never run on
       release 1.2.
     - serious
     - The ECO writes ``build/pyrenees_tcon_1p2``. Every check of the top
       takes its release's results, stage, design file and sign-off folder
       as parameters (``make checks RELEASE=1p2``), and ``make signoff`` runs
       the checks of both releases.
     - the own checks of both releases in run R4, and the planted faults of
       the release 1.2 configuration
   * - X3
     - ``patience`` stands in the top's configuration, not in the locked
       limits, so a configuration built on the limits alone loses it and
       mutant 9 goes undecided again. The mutants are drawn again in the
       edited expressions, and the top had one mutant to spare.
     - serious
     - Both releases include one shared configuration of the top, which
       holds ``patience``, the macros, crossings, allowances, port budgets and
       kept modules. Mutants and coverage ran on the patched copy before the
       layout work.
     - sign-off's ``mutants`` check of release 1.2: 26 of 30 and 19 of 20,
       the survivors of release 1.1
   * - X4
     - A fault that reverses the whole patch also sets ``ID`` back, and the
       bench's ``ID`` checks fail on that alone, so it proves nothing of the
       new stimulus.
     - serious
     - The fault ``truncated_without_in_line`` takes out the ``in_line``
       term alone and names the run that carries the new stimulus.
     - sign-off's ``faults`` check of release 1.2
   * - X5
     - Every run waits for a ``row_line`` after the core reset before it
       sends the first frame. With ``row_line`` gated, that wait would run
       out silently and the model would lock to a later line time.
     - serious
     - The interface document was corrected instead of the RTL (W2).
     - ``+test=core_reset``, which fails on a gated ``row_line``

Review of signal integrity at release 1.2
-----------------------------------------

Release 1.2 was read for crosstalk, which neither sign-off nor any check of
the project judged, on its layouts (run X1) and in the router's noise estimate
at global routing.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - No check judged crosstalk. The router's noise estimate named two reset
       tree nets of the partition and three at the top that switching
       neighbours could move by up to 0.80 of the supply. The clock trees
       were routed without a non-default rule, and the top's ``scan_en`` and
       ``rst_core_n`` crossed up to 6 mm on repair's repeater chains. Read
       with coupling, release 1.2 fails setup by 0.121 ns and hold by
       0.058 ns, and 112 nets exceed the glitch bars flat (run X1).
     - serious
     - Release 1.3 routes the clock nets of both levels at twice the spacing
       by a non-default rule, and sets a transition limit of 0.75 ns in every
       SDC. Its ECO stage repairs on sign-off's parasitics with the coupling
       kept, and routes the nets near their glitch bar again at twice the
       spacing. The top's ``scan_en``, ``scan_mode`` and ``rst_core_n`` are
       planned trees whose upper nets are at twice the spacing
       (specification, section Signal integrity).
     - the crosstalk delay and glitch checks, flat and on the partition
       alone, in ``make checks`` and ``make signoff``, and their planted
       faults ``worst_path_coupling_raised`` and
       ``reset_net_coupling_tenfold``

Review of the release 1.4 plan
------------------------------

Release 1.4 fixes the one functional defect that releases 1.0 to 1.3 carried
(Y1). Its plan was read against the RTL and bench of release 1.3 and the
sign-off command's documentation, which gave Y2 to Y6. The cases (a) to (i)
are those of the specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The byte side padded every long packet with a word count of 640 that a
       burst's end cut short, whatever its channel and type, and dropped
       whole any burst that started while the padding ran (up to 6.4 us). On
       a shared link, one cut packet of another channel cost the display its
       next HSYNC start and line. Case (a) fails on release 1.3.
     - serious
     - The byte side judges each long packet at its header from its own
       copy of ``DSI_CONFIG`` and pads only a pixel line of this display.
       The decision travels in the start item (specification, section
       Packet decision).
     - cases (a), (b) and (i) in ``+test=link_errors``, and the fault
       ``cut_packets_padded``
   * - Y2
     - The read side padded after a PHY reset by the start item's word count
       alone and held its ready flag low meanwhile, so a PHY reset inside
       another channel's 640-byte packet cost the VSYNC start that followed.
       A fix on the byte side alone leaves this. Case (e) fails on release
       1.3.
     - serious
     - The read side takes the decision bit of the start item in place of
       the word count.
     - case (e) in ``+test=phy_reset``, and the fault
       ``phy_reset_padding_by_length``
   * - Y3
     - Two decisions for one packet. If the byte side judged by its copy and
       the core by its live register, a ``DSI_CONFIG`` write arriving between
       the two would pad a packet that the core rejects, or leave an accepted
       line short.
     - serious
     - One decision a packet, made at its header and carried to every unit
       that acts on it. The core no longer compares channel and type of a
       long packet.
     - case (g) in ``+test=reset_sweep``, and the fault
       ``line_accept_by_live_config``
   * - Y4
     - A case that writes ``DSI_CONFIG`` in mode ``shift`` and then checks
       only that a pixel line arrives cannot fail, because the old and the
       new values would both accept it.
     - moderate
     - Case (h) writes values under which the old and the new settings judge
       its cut packet differently, and sends the line at the shortest gap
       behind it, so it fails where the written values do not reach the byte
       side.
     - case (h) in ``+test=core_reset``
   * - Y5
     - The bench had 11 of the 12 runs that sign-off allows, close to 40 s
       together, and the partition's sign-off runs the same bench. Eight new
       runs would break both limits.
     - moderate
     - The cases go into the existing runs.
     - sign-off's ``bench`` check at both levels
   * - Y6
     - The status bits of a cut packet were not stated: whether a cut
       packet of this display's type with another word count sets
       ``length_error``, and whether a cut packet keeps ``ecc_corrected``.
     - minor
     - Both are set as for the same packet uncut, and ``truncated`` is not.
     - case (d) in ``+test=link_errors``

Review of the release 1.5 fixes
-------------------------------

Release 1.5 mends three defects of release 1.4 (U1 to U3). The mended RTL
and the bench cases were read against the specification, the interface
document and the D-PHY limits on the HS-trail, which gave U4 to U6. Record F2
holds the runs on release 1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The PHY presents the whole bytes of each burst's HS-trail (3 to 6 a
       lane at 400 Mb/s) while ``rx_active`` is still 1, and the packet
       layer parsed them. After an EoTp the trail was read as a header with
       an uncorrectable ECC, a cut pixel line took trail bytes as gray
       levels, and a header cut short could be completed from the trail
       into a VSYNC start. The bench drove a trail of 4 bit times, so no
       trail byte had reached the packet layer.
     - serious
     - ``dsi_lane_align`` delays each lane by 8 byte clocks and drops the
       bytes at a lane's end that equal its last byte where that byte is
       0x00 or 0xFF. A header cut by the burst's end is dropped (specification,
       section DSI subset accepted).
     - trail cases (a) to (c) in ``+test=link_errors``; every burst of the
       bench carries a trail of 28 to 54 UI; the fault
       ``trail_bytes_passed``
   * - U2
     - A line whose pixel line reached the scheduler a few cycles before a
       held start or the timer's expiry had its analog slot looked up at the
       same edge at which the partitions took its entry. The slot missed,
       the entry was never freed, and every second row then overran until
       ``rst_core_n``.
     - serious
     - No line time begins before the fourth cycle after a pixel line's
       first pixel reaches the scheduler's stage (specification, sections
       Line times and Analog row entries).
     - overtaking cases in ``+test=porch``; the fault
       ``line_start_before_first_pixel``
   * - U3
     - Each side of the register handshake loaded registers that the other
       domain's reset cleared asynchronously, so a reset of one domain
       inside a transfer could write the shadow table or a register of the
       other domain with a partly cleared request or answer.
     - serious
     - Each side's handshake reset takes the other domain's reset through a
       ``reset_sync_assert`` in its own clock, and the request and response
       bundles have no reset (specification, section Resets).
     - ``make check-reset-domains``; the fault ``request_bundle_reset``
   * - U4
     - With the trail dropped, the padding of a cut line that began on
       lane 1 still started one byte clock after the burst's end was seen.
       A VSYNC start 650 link bytes after the line's start, in a burst that
       began on lane 0, could then complete its header during the padding
       and be dropped, by a reading of the RTL, which breaks the claim of
       section Padding of a cut line at the shortest accepted pitch. No run
       of the bench has shown the drop.
     - moderate
     - The padding starts in the byte clock that sees the burst's end, in
       the place of the cut line's next pair.
     - not covered: the pitch-650 case in ``+test=link_errors`` passes with
       either padding start (record F2)
   * - U5
     - The receiver's delay of 8 byte clocks moves each header's completion
       on the byte side about 160 ns behind the link, so a header that ends
       on the lanes shortly before the core applies a ``DSI_CONFIG`` write
       can be judged by the new values. The interface document's window was
       stated from the byte side alone.
     - moderate
     - The interface document, section Transfers, states the delay. The
       bench's model lets either set of values judge a header that ends up
       to 200 ns before the write.
     - ``+test=reset_sweep``, ``+test=core_reset``
   * - U6
     - A pulse of ``rst_core_n`` or ``rst_apb_n`` shorter than a period of
       the other side's clock can clear one side of the register handshake
       and escape the other side's ``reset_sync_assert``, after which the
       core can repeat the last request from its bundle.
     - minor
     - None in the RTL. The specification, section Resets, states that such
       pulses are not supported, below the minimum assertion length of
       400 ns.
     - not covered
