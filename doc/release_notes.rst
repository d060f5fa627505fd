Release notes
=============

Release 1.5
-----------

Release 1.5 mends three defects of release 1.4 (design review U1 to U3). The receiver passed the bytes of each
burst's HS-trail, which the PHY presents while ``rx_active`` is still 1, to the packet layer, which parsed them
as a header after the last packet, as pixels inside a cut line, or as the rest of a cut header (U1). A line's
analog slot could reach the partitions at the edge at which they took the line's entry, when the line arrived
a few cycles before a held start or the timer's expiry, and the entry was then never freed (U2). Each side of
the register handshake loaded registers that the other domain's reset cleared asynchronously (U3). All three
are mended in one change of the RTL. ``ID`` reads 0x5459_4E05. The partition's layout is release 1.4's, since
none of its flow inputs changed (its final DEF has the same content hash, 434691d4), and the top is laid out
again from synthesis on release 1.4's floorplan, trees, ECO rounds and spare cells. The figures were
recorded on the candidate in run V2 and repeated from a fresh clone of commit 4430b86 (run R8). The partition is
signed off. The top is not: its sign-off ends SIGNOFF OPEN on its mutants item alone, 24 of 30 against 26, which
stands in ``signoff/pending`` (Known limits), and ``make signoff`` makes no hand-off from it. Every other check of
the top, the 22 own checks and the correlation passed.

Changes against 1.4
~~~~~~~~~~~~~~~~~~~

- HS-trail. ``dsi_lane_align`` delays each lane by 8 byte clocks and, when a lane's ``rx_active`` falls, drops
  the bytes at its end that equal its last byte where that byte is 0x00 or 0xFF. A burst ends at its last data
  byte: an EoTp ends it cleanly, a cut pixel line is padded with level 0 from its first missing pixel, and a
  header cut by the burst's end is dropped with no event (specification, section DSI subset accepted). The
  receiver needs ``rx_active`` to fall within 8 byte clocks of a lane's last data byte, which D-PHY's limits
  give at 400 Mb/s (integration notes). A line start reaches its line time 8 byte clocks later than in release
  1.4: 34 to 37 ``clk_core`` cycles after its header ends on the lanes (record F2).
- Padding of a cut line. The padding starts in the byte clock that sees the burst's end, in the place of the
  cut line's next pair, so that by the reading of the RTL a line start 650 link bytes after a cut line that
  began on lane 1 completes after the padding and is received (U4; specification, section Padding of a cut
  line). No run of the bench tells this start from one a byte clock later (Known limits).
- Analog entries. No line time begins before the fourth cycle after a pixel line's first pixel reaches the
  scheduler's stage; an event, a held start or the timer's expiry in that time waits (specification, sections
  Line times and Analog row entries). ``pixel_broadcast`` gives the scheduler the first pixel's stage.
- Register handshake. Each side's handshake reset takes the other domain's reset through a
  ``reset_sync_assert`` in its own clock, and the request and response bundles have no reset. The minimum
  reset lengths table gains the two synchronous assertions; 400 ns still covers the longest step.
- Verification. The bench's host drives an HS-trail of 28 to 54 UI on every burst, both ends of that range in
  every run. ``link_errors`` gains the trail cases (a) to (c) and the pitch-650 case, and ``porch`` the
  overtaking cases. ``make check-reset-domains`` lists every register that loads from a flop that another
  domain's reset clears asynchronously, and joins ``make checks``. Three planted faults in the top's
  configuration (``trail_bytes_passed``, ``line_start_before_first_pixel`` and ``request_bundle_reset``) fail
  the run or check that carries each case. All 11 runs of the bench and the new check fail on release 1.4's
  RTL (record F2). Two mutants of the new logic survived the bench at first (record V2): ``apb_reset`` now
  asserts the APB reset alone in scan mode after a swap, which catches one of them in sign-off's draw, and
  ``link_errors`` ends cut lines on trails of all zeros as well, which does not catch the other (Known
  limits).
- Documents. The specification and interface document state what the RTL does where they were silent or
  wrong: the frame buffer banks keep their content through a core reset and plane slots go on reading it, the
  ``ID`` reset value, a ``DSI_CONFIG`` write's window counted after ``apb_pready`` rises, ``checksum_error`` for
  any long packet and not for a cut one, ``LINE_TIMER`` written below the cycles counted, ECC bits 7:6, when
  a long packet's sticky bits are set, events while the core waits for a VSYNC start, the first line time
  after a core reset, overlapping core and APB resets, the padding's end derived from a pitch of 650, the
  picture of a row judged by two ``DSI_CONFIG`` values, the latency of a line start, and headers cut short.

Figures
~~~~~~~

The candidate's figures (run V2: ``signoff run --record`` at both levels, the own checks, ``make reset-trees``
and ``make eco-correlation`` on the same layouts) against release 1.4's (runs V1 and R7), with the top's
coverage and mutants from the clean build of run R8, which runs the final bench. Setup is at the slow corner
and hold at the worst corner, both modes, in sign-off's plain reading. The partition's figures are release
1.4's, since its layout is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.5
   * - synthesized cells, partition and top
     - 6,668 and 5,179
     - 6,668 and 5,901
   * - setup slack, partition and top
     - +1.744 ns, +3.046 ns
     - +1.744 ns, +3.231 ns
   * - hold slack, partition and top (goal +0.05 ns)
     - +0.072 ns, +0.101 ns
     - +0.072 ns, +0.068 ns
   * - coupled setup and hold, flat (own check)
     - +1.743 ns, +0.061 ns
     - +1.743 ns, +0.061 ns
   * - flat plain setup and hold (own check)
     - +1.745 ns, +0.072 ns
     - +1.745 ns, +0.070 ns
   * - worst glitch, flat, clock/reset and other (none over a bar)
     - 0.176 and 0.347
     - 0.176 and 0.352
   * - largest coupling across a partition outline
     - 5.2 fF
     - 5.3 fF
   * - static IR drop at the top
     - 0.084%
     - 0.050%
   * - power, workload's measured frame, typical corner, partition and top with partitions
     - 3.03 mW, 18.90 mW
     - 3.03 mW, 19.38 mW
   * - wire length, partition and top
     - 1,013,494 um, 939,414 um
     - 1,013,494 um, 956,429 um
   * - utilization, every level over the top's core
     - 55.1%
     - 55.3%
   * - ECO stage's final timing against sign-off's, 16 figures
     - all within 1.4 ps (bar 20 ps)
     - all within 1.6 ps
   * - line and branch coverage of the top's main bench
     - 98.8%, 97.7%
     - 99.1%, 98.0% (R8)
   * - mutants caught, top, all and control
     - 25 of 30 with mutant 9's proof out of CPU time, 19 of 20
     - 24 of 30 with the trail search's oldest-stage mutant and the comparator mutant among the survivors, 19 of 20 (R8)
   * - line start to its line time, from the header's end on the lanes
     - 18.25 to 20.5 ``clk_core`` cycles
     - 34.25 to 36.5 cycles (record F2)

Known limits
~~~~~~~~~~~~

- The receiver drops a lane's trail only where ``rx_active`` falls within 8 byte clocks of the lane's last data
  byte and the trail is 0x00 or 0xFF. A PHY that holds ``rx_active`` longer, or presents a trail byte
  that is neither, passes those bytes on. D-PHY's limits at 400 Mb/s give at most 6 whole trail bytes
  (integration notes, section Clocks and resets to provide).
- A line start reaches its line time 8 byte clocks later than in release 1.4 (34 to 37 ``clk_core`` cycles
  after its header ends on the lanes, record F2), and the ``DSI_CONFIG`` window moves with it: a header that
  ends on the lanes up to about 160 ns before the core applies a write can be judged by the new values.
- The padding's earlier start (design review U4) is not covered: the pitch-650 case passes with the padding
  started one byte clock later too, over a sweep of cuts, skews, trails and places (record F2), so the claim of
  section Padding of a cut line rests on the reading of the RTL.
- A pulse of ``rst_core_n`` or ``rst_apb_n`` shorter than a period of the other side's clock can clear one side
  of the register handshake and escape the other, after which the core can repeat the last request from its
  bundle (U6). Such pulses are below the minimum assertion length of 400 ns and not supported; no test covers
  them.
- The bench: the timing of the overtaking cases against the timer's expiry is set from the lane timing, and the
  pictures of the overtaken lines are not checked, only the entries and the frames after them; the first frame
  after each sweep is checked for content only; the model lets either ``DSI_CONFIG`` value judge a header that
  ends up to 200 ns before a write; both lanes of a burst carry the same trail length; the shortest gap's
  single stop-state bit time is shorter than D-PHY allows; and trail case (b) relies on the lookup mapping
  levels 0 and 255 to different codes.
- ``make check-reset-domains`` reads the RTL, not the netlist, and judges only loads from flops that another
  domain's reset clears asynchronously, with ``scan_mode`` and ``scan_en`` held at 0.
- Limits of release 1.4 that stand: inside the ``DSI_CONFIG`` window a short packet is judged by the core's
  register and a long one by the byte side's copy; a pixel line within 18 cycles of a line start that the
  scheduler absorbs is put in the earlier line time, which the specification does not fix; the assertion on
  the copy's bundle fires only where two transfers would overlap, which no run does.
- Limits of release 1.3 that stand: the glitch figure is a bound of the check's own model at the fast corner
  only, the holding resistances are stated rather than characterised, the coupling across a partition's outline
  is reported and not added, and the top's ``scan_en``, ``scan_mode`` and ``rst_core_n`` trees are deeper than
  four levels.
- The top's mutants item reads 24 of 30 against the bar of 26 and stands in ``signoff/pending``. Mutant 5 of the
  draw, bit 7 of the trail search's reference byte stuck at 1 at the oldest of the 8 delay stages, acts only when
  a lane's ``rx_active`` falls with its newest byte 7 byte clocks old, which no PHY within the trail limits does
  and the receiver's model never does; the new cases with trails of all zeros catch the same change at every
  stage, applied by hand, but not at the oldest alone. The comparator mutant of the row scheduler, which changes
  no output, survives because sign-off's proof of it ends at the command's fixed 20 s of CPU time, as on release
  1.4; ``make check-comparator-mutant`` proves it equal to the design. With that proof the item would read 24 of
  29, still under 85%. The other survivors are release 1.4's (specification, section Verification).

Release 1.4
-----------

Release 1.4 fixes the one functional defect that releases 1.0 to 1.3 carried (design review Y1). The byte side
padded every long packet with a word count of 640 that a burst's end cut short, whatever its channel and type,
and dropped any burst that started while that padding ran, so on a shared link one cut packet of another
channel cost the display its next line start and line. The read side's padding after a PHY reset judged by the
word count alone in the same way (Y2). In release 1.4 a long packet is judged a pixel line of this display once,
at its header, on the byte side, from a copy of ``DSI_CONFIG`` that the core sends there, and that decision
travels in the start item to every unit that acts on the packet. ``ID`` reads 0x5459_4E04. The partition's
layout is release 1.3's, since none of its flow inputs changed (its final DEF has the same content hash,
434691d4), and the top is laid out again from synthesis on 1.3's floorplan, trees, ECO rounds and spare cells.
The figures were recorded on the candidate in run V1 and repeated from two fresh clones of commit 76137a3 with
the same layouts byte for byte (run R7). The partition is signed off and passed its release run. The top is not
signed off: its sign-off ends SIGNOFF OPEN on its mutants item alone, which stands in ``signoff/pending`` (Known
limits), ``make signoff`` makes no hand-off from it, and its release run fails on that item. Every other check
of the top, the 21 own checks and the correlation passed.

Changes against 1.3
~~~~~~~~~~~~~~~~~~~

- Cut packets. A burst that ends inside a long packet that is not a pixel line of this display drops that
  packet at the cut, with nothing padded and ``truncated`` not set, while ``ecc_corrected`` and
  ``length_error`` are set as for the same packet uncut. The next burst is received from its first header. A
  cut pixel line of this display is padded as before, and the parser follows the link during the padding, so
  only packets whose header completes while it runs are dropped (specification, sections Packet decision and
  Padding of a cut line).
- PHY reset. The read side pads after a PHY reset only a packet whose start item says that it is a pixel line,
  so a PHY reset inside another channel's packet no longer costs the next VSYNC start.
- ``DSI_CONFIG``. The byte side holds its own copy, carried from the core by a toggle handshake
  (``dsi_config_send`` and ``dsi_config_take``), and judges each header by it. A header that completes 12 byte
  clocks or more after the core applies a write is judged by the new values. After ``rst_phy_n`` the byte side
  takes no header until the core has sent the register again; after ``rst_core_n`` alone it keeps its copy
  until the resend; after ``rst_apb_n`` alone the reload's reset values judge. The core accepts a line by the
  carried decision, not by its own register. The crossing joins the specification's crossings table, and an
  assertion holds the bundle stable while its toggle crosses.
- Verification. The cases (a) to (i) of the specification, section Verification, are in the existing runs
  ``link_errors``, ``phy_reset``, ``core_reset``, ``apb_reset`` and ``reset_sweep``. Cases (a), (b) and (e)
  fail on release 1.3's RTL, as do (g) and (i) (record F1). Three planted faults in the top's configuration
  restore the old padding, the read side's padding by word count, and the core's acceptance by its live
  register, and each fails the run that carries its case. The bench checks the revision that it is given.
- Correlation. ``make eco-correlation`` compares the ECO stage's final timing, on sign-off's parasitics of the
  final layout, with sign-off's figures at both levels, in both modes at the slow and fast corners, against
  20 ps, and ``make signoff`` runs it.

Figures
~~~~~~~

The candidate's figures (run V1: ``signoff run --record`` at both levels, the own checks and
``make eco-correlation`` on the same layouts) against release 1.3's (runs X2, R5 and R6). Setup is at the slow
corner and hold at the worst corner, both modes, in sign-off's plain reading. The partition's figures are
release 1.3's, since its layout is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - Release 1.4
   * - synthesized cells, partition and top
     - 6,668 and 5,176
     - 6,668 and 5,179
   * - setup slack, partition and top
     - +1.744 ns, +3.320 ns
     - +1.744 ns, +3.046 ns
   * - hold slack, partition and top (goal +0.05 ns)
     - +0.072 ns, +0.068 ns
     - +0.072 ns, +0.101 ns
   * - coupled setup and hold, flat (own check)
     - +1.743 ns, +0.055 ns
     - +1.743 ns, +0.061 ns
   * - coupled setup and hold, partition alone
     - +1.743 ns, +0.061 ns
     - +1.743 ns, +0.061 ns
   * - flat plain setup and hold (own check)
     - +1.745 ns, +0.068 ns
     - +1.745 ns, +0.072 ns
   * - worst glitch, flat, clock/reset and other (none over a bar)
     - 0.176 and 0.357
     - 0.176 and 0.347
   * - largest coupling across a partition outline
     - 4.2 fF
     - 5.2 fF
   * - power, workload's measured frame, typical corner, partition and top with partitions
     - 3.03 mW, 18.87 mW
     - 3.03 mW, 18.90 mW
   * - wire length, partition and top
     - 1,013,494 um, 929,425 um
     - 1,013,494 um, 939,414 um
   * - ECO stage's final timing against sign-off's, 16 figures
     - not compared
     - all within 1.4 ps (bar 20 ps)
   * - mutants caught, top, all and control
     - 26 of 30 (25 where mutant 9's proof ran out), 19 of 20
     - 25 of 30 with mutant 9's proof out of CPU time, 19 of 20

Known limits
~~~~~~~~~~~~

- The bench checks the ``DSI_CONFIG`` bound loosely: the model lets either set of values judge a header up to
  300 ns after a write has completed (1.5 us after its start in the sweep of case (g)), and the end of a
  line's padding is checked with about 700 ns of slack in case (i). That the byte side takes no header before
  the core's copy arrives after a PHY reset, and that it keeps its copy through a core reset rather than
  receiving the same values again, are not visible at the ports and are not checked by the bench.
- Inside the ``DSI_CONFIG`` window a short packet is judged by the core's register and a long one by the byte
  side's copy, so a line start and a line in that window can be judged by different values. The sweep keeps
  line starts out of the window, and this is not tested.
- When a pixel line arrives within 18 cycles of a line start that the scheduler absorbs into a line time, the
  RTL puts the line in the earlier line time. The specification does not say which line time it belongs to,
  and the bench sends no VSYNC start, HSYNC start and line in one burst.
- The assertion on the copy's bundle fires only where two transfers would overlap. No run of the top-level
  bench makes them overlap, so it was seen failing in a directed simulation of ``dsi_config_send`` alone
  (record F1).
- The top's mutants group reads 25 of 30 against the bar of 26. Mutant 9, the row scheduler's comparator with
  bit 3 of ``plane1_row`` inverted against the limit 480, changes no output. On release 1.3's RTL sign-off's
  combinational proof closed it in 0.01 s; on release 1.4's RTL that proof reports it satisfiable, and the
  sequential proof that follows ran out of the command's fixed 20 s of CPU time in every run (V1, R7 and the
  local CI runs), so the mutant counts as a survivor. The cause in the proof was not found; the row scheduler is
  unchanged. The item stands in ``signoff/pending`` under a 'tool:' reason, and ``make check-comparator-mutant``
  proves the mutant equal to the design in its place. So the top's sign-off ends open, ``make signoff`` makes no
  hand-off, and ``signoff run --release`` fails the top (record R7). The other survivors are release 1.3's.
- Limits of release 1.3 that stand: the glitch figure is a bound of the check's own model at the fast corner only, the
  holding resistances are stated rather than characterised, the coupling across a partition's outline is
  reported and not added, and the top's ``scan_en``, ``scan_mode`` and ``rst_core_n`` trees are deeper than four
  levels.

Release 1.3
-----------

Release 1.3 is laid out again from synthesis at both levels, with the fix of release 1.2 folded into the RTL
and with the layout changed against crosstalk. Release 1.2 left crosstalk judged by no check (design review
Z1). Release 1.3 measures it at both levels and flat with checks of the project's own, which join ``make
checks`` and ``make signoff``, and fixes what they found at its causes. ``ID`` reads 0x5459_4E03. The figures
were recorded on the candidate in run X2. Fresh clones of commit 2e7cf96 then built both levels with the same
DEFs byte for byte (run R5). ``make signoff THREADS=8`` signed off the partition, passed the 20 own checks and
failed the top at ``mutants`` alone, where one proof ran out of CPU time; the top's sign-off, run again in the
same clone, passed, and the hand-off read back within 0.02 ns. ``signoff run --release`` passed at both levels
with nothing open in a second clone. A fresh clone of commit 288a0d3, which adds the pending row and the
comparator mutant check described below, then built the same layouts byte for byte and passed ``make signoff
THREADS=8`` in one run: SIGNOFF PASS at both levels, 21 own checks and the hand-off (run R6). ``signoff run
--release`` then passed at both levels in that clone with nothing open.

Changes against 1.2
~~~~~~~~~~~~~~~~~~~

- RTL and bench. Release 1.2's change to ``STATUS.truncated`` and its bench cases are in ``rtl/`` and ``tb/``,
  no longer patches. ``ID``'s revision field reads 0x03, and the bench checks the revision of the design that
  it runs on.
- Crosstalk checks. ``make check-crosstalk-delay`` times setup and hold with every coupling capacitance read
  early as grounded and late doubled, flat and on the partition alone, at the slow, typical and fast corners in
  both modes. ``make check-crosstalk-glitch`` figures the peak noise on every quiet net from sign-off's fast
  parasitics and judges it against 0.25 of the supply on clock and reset nets and 0.45 on the others.
  ``make check-crosstalk-edges`` bounds the coupling across the partitions' outlines, which neither level's
  extraction sees. Each of the first two has a planted fault in the top's sign-off configuration
  (specification, section Signal integrity).
- Clock nets at twice the spacing at both levels, by a non-default rule assigned after the tree is built.
- A transition limit of 0.75 ns in every mode at both levels.
- The ECO stage repairs on sign-off's parasitics with the coupling kept, and routes the nets that come within
  0.8 of their glitch bar again at twice the spacing, in rounds until one finds nothing.
- The top's ``scan_en``, ``scan_mode`` and ``rst_core_n`` are buffer trees, in place of repair's repeater
  chains, each with a strong buffer beside its port, no net above the leaves wider than 1.6 mm, and the leaves
  of the partitions' pins beside those pins.
- ``clk_scan`` has the driving cell of the other clock ports in the ``func`` constraints.

Figures
~~~~~~~

The candidate's figures (run X2, ``signoff run --record`` and the own checks) against release 1.2's (runs R4
and M1, and run X1 for the crosstalk readings). Setup is at the slow corner and hold at the worst corner, both
modes, in sign-off's plain reading. The top's figures were recorded from its figure groups on the candidate's
layout, and its power from the clean build of run R5, where each partition counts with the power of its own
run. The own checks' figures are those of runs R5 and R6, which read sign-off's parasitics at both levels. On
the candidate they had read the flow's extraction of the partition, because its final DEF was written again,
unchanged, after its sign-off run, and the checks then matched parasitics to layouts by date; they match them by
content since (record R6).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, partition and top
     - +1.624 ns, +2.382 ns
     - +1.744 ns, +3.320 ns
   * - hold slack, partition and top (goal +0.05 ns)
     - +0.082 ns, +0.091 ns
     - +0.072 ns, +0.068 ns
   * - coupled setup and hold, flat (own check)
     - -0.121 ns, -0.058 ns
     - +1.743 ns, +0.055 ns
   * - coupled setup and hold, partition alone
     - -0.121 ns, -0.058 ns
     - +1.743 ns, +0.061 ns
   * - nets over a glitch bar, flat, ``func`` and ``shift``
     - 112 and 104
     - none
   * - worst glitch, flat, clock/reset and other
     - 0.358 and 0.534
     - 0.176 and 0.357
   * - largest coupling across a partition outline
     - 21.1 fF
     - 4.2 fF
   * - power, workload's measured frame, typical corner, partition and top with partitions
     - 3.06 mW, 19.06 mW
     - 3.03 mW, 18.87 mW
   * - wire length, partition and top
     - 1,082,880 um, 911,073 um
     - 1,013,494 um, 929,425 um
   * - global-route overflow at the final route, partition and top
     - 32 and 1
     - 0 and 0

Known limits
~~~~~~~~~~~~

- The byte side still completes every long packet with a word count of 640 that a burst's end cuts short,
  whatever its channel and type, with level 0 pixels at the link rate, since it does not see ``DSI_CONFIG``. A
  burst that starts while that padding runs (up to 6.4 us) is dropped whole. Release 1.4 fixes this.
- The glitch figure is a bound of the check's own model, not a noise analysis: every aggressor switches at once
  in one direction, without timing windows, and the victim is one lumped RC. The kit ships no noise library, so
  the bars are fixed fractions of the supply. Only the fast corner is judged.
- The holding resistances of the tie cells come from the kit's SPICE netlist scaled by width, and the receiver's
  from its view's transition table, not from characterisation.
- The coupling across a partition's outline is bounded from the layout and reported, not extracted. Its largest
  bound, 4.2 fF on ``scan_out[1]`` of ``u_partition2``, is not added to the glitch or delay figures.
- Where the detailed router finds no room beside a pin, it writes that part of a spaced net at the default
  spacing (584.5 um of 17 nets in the partition's ECO stage, 10 um of 5 nets in the top's). The extraction and
  the checks read the wires as built. The global router dropped no rule in release 1.3's builds.
- The top's ``scan_en``, ``scan_mode`` and ``rst_core_n`` trees are deeper than four levels, since their ports
  sit at the east edge up to 6.2 mm from their loads and no net of a tree may span more than 1.6 mm.
- The top's bench catches 26 of sign-off's 30 drawn mutants, one above the bar of 85%, only when sign-off
  proves the row scheduler's comparator mutant equivalent. The four survivors and the one of the control draw
  change no port of the assembled design (specification, section Verification), so no test at the ports can
  catch them. The comparator mutant's proof needs 15 to 20 s of CPU time on this machine to prepare the whole
  design for a SAT call of 0.01 s, under a CPU limit of 20 s that does not follow the configuration's time-out
  factor. When it runs out, the mutant counts as a survivor and the top reads 25 of 30 (one CI run, the first
  top run of record R5, and a local CI run with two jobs on an idle machine). Neither a time-out factor of
  eight nor fewer jobs changed that, so the outcome of that proof, and with it the top's mutants group, can
  differ between runs of the same commit. The top's mutants item now stands in ``signoff/pending`` under a
  reason that names the command's limit, and ``make check-comparator-mutant`` proves that mutant equal to the
  design in its place (README, section Open items; specification, section Verification). A run whose proof
  runs out then ends SIGNOFF OPEN rather than FAIL, and ``make signoff`` makes no hand-off from it; a release
  run still fails it. While the row stands, the loss of any other caught mutant at the top also shows as open
  in a normal run.
- Sign-off reads a partition inside the top as a black box only when the partition's own run passed DRC and
  LVS on that same GDS file, and a GDS stream holds the time of its writing. A partition GDS written again after
  its sign-off makes the top's DRC read the partitions and their SRAMs flat, which ran for hours and beyond this
  machine's memory (record X2). ``make signoff`` signs off the partition just before the top, so it always
  reads the matching run.
- The limits of release 1.1 stand for both levels.

Release 1.2
-----------

Release 1.2 is release 1.1's top with a functional change made on the metal and via layers alone, for design
review W1. ``STATUS.truncated`` is set only for an accepted pixel line cut short, and ``ID`` reads
0x5459_4E02, whose low byte is the revision. The change takes up three spare cells of the top and reroutes twelve
nets on Metal1 to Metal3; it changes five masks (Metal1, Via1, Metal2, Via2, Metal3) and keeps every cell, its
place and size, the base layers and every mask from Via3 up (record M1). The partition is release 1.1's. The
RTL and bench of release 1.1 stay as they are, and the changes are patches in ``eco/`` that make applies to a
copy, so ``make signoff`` builds and signs off both releases from one checkout. The figures were recorded on the
candidate in run M1. A fresh clone of commit 0d95094 then built both releases with ``make signoff THREADS=8``
with the same figures (SIGNOFF PASS at the partition, the 1.1 top and the 1.2 top, the own checks of both
releases passing, both hand-offs read back), and ``signoff run --release`` on the top after the ECO passed with
nothing open (run R4).

Changes against 1.1
~~~~~~~~~~~~~~~~~~~

- ``STATUS.truncated``. The event is taken only from a status item that closes an accepted line. A blanking
  packet, a 640-byte packet of another virtual channel, a pixel-type packet of another word count or a pixel
  line before the VSYNC start, cut short by the burst's end or by a PHY reset, no longer sets it.
- ``ID``. The revision field (bits 7:0) reads 0x02.
- Interface document. After a core reset, ``row_line`` goes on pulsing from the line timer while
  ``row_strobe`` and the column buses stay 0 until a pixel line of the new frame has been received (design
  review W2). The RTL did this in every release, and the bench relies on it to lock to the line times.
- Verification. The runs ``link_errors``, ``phy_reset`` and ``core_reset`` carry the new cases, which fail on
  release 1.1's RTL, and a planted fault in the release 1.2 sign-off takes the fix out again.

Figures
~~~~~~~

The top's figures of run M1 (``signoff run --record`` on the candidate) against release 1.1's of run R3. The
partition is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pyrenees_tcon`` 1.1 (R3)
     - ``pyrenees_tcon`` 1.2 (M1)
   * - setup slack, slow corner, ``func`` and ``shift``
     - +2.382 ns, +14.819 ns
     - +2.382 ns, +14.417 ns
   * - hold slack, fast corner, ``func`` and ``shift``
     - +0.091 ns, +0.091 ns
     - +0.091 ns, +0.091 ns
   * - power, workload's measured frame, typical corner
     - 19.06 mW with the partitions
     - 19.06 mW with the partitions
   * - static IR drop
     - 0.068% (limit 2%)
     - 0.068% (limit 2%)
   * - cells added, removed, moved, resized
     - —
     - none
   * - nets rerouted, masks changed
     - —
     - 12; Metal1, Via1, Metal2, Via2, Metal3
   * - spare cells used and left at the top
     - 0 and 90
     - 3 and 87
   * - coverage, lines and branches
     - 98.5%, 95.2%
     - 98.8%, 95.6%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Known limits
~~~~~~~~~~~~

- The byte side still completes every long packet with a word count of 640 that a burst's end cuts short,
  whatever its channel and type, with level 0 pixels at the link rate, since it does not see ``DSI_CONFIG``. A
  burst that starts while that padding runs (up to 6.4 us) is dropped whole. The items of another channel's
  packet are then dropped in the core and set nothing. A revision on all layers would give the byte side a copy
  of ``DSI_CONFIG``'s channel and pixel type, carried into ``clk_byte`` by a toggle handshake like the register
  requests' and taken at each packet header, and would pad only a cut packet that matches it. Other packets cut
  short would then be dropped at once. That change needs more than spare gates and is not made.
- The limits of release 1.1 stand for both levels.

Release 1.1
-----------

Release 1.1 is the same RTL as release 1.0 (commit 3ca8576), laid out again from synthesis at both levels. It
prepares the block for a functional fix in the metal layers alone, and makes the top's sign-off verdict hold on
any machine. The figures were recorded on the candidate in runs P14 and T10. A fresh clone of commit 1fad80b
rebuilt both levels with ``make signoff THREADS=8`` with the same figures (SIGNOFF PASS at both levels, the 14 own
checks passing, the hand-off read back within 1.4 ps), and ``signoff run --release`` passed at both levels with
nothing open (run R2). Commit ed46c32 adds the flow's final extraction with sign-off's extractor and rules; a fresh clone
of it gave the same sign-off figures and hand-off files, with the flow's final figures within 20 ps of sign-off's,
and the release runs passed again (run R3).

Changes against 1.0
~~~~~~~~~~~~~~~~~~~

- Spare cells. Each level carries nine clusters of an inverter, a buffer, a NAND2, a NOR2, an AND-OR, an
  OR-AND-invert, a 2:1 mux, a clock gate and two flops with reset, placed where the logic stands
  (specification, section Spare cells). ``doc/spare_cells.csv`` lists them, and the integration notes say how a
  fix takes one up.
- Hold margin. Sign-off's worst hold is at least +0.05 ns at every corner in both modes at both levels, a goal
  of each configuration, and the ECO stage repairs every end under that margin. The flow now times with
  sign-off's parasitic model (the technology LEF's cut resistance, capacitance scaled by corner), which is where
  its hold figures had been 50 ps better than sign-off's.
- Reset trees. The partition's reset and scan enable and the top's six synchronized resets are buffer trees of
  at most four levels, where repair had grown chains of up to 62 buffers.
- Antennas. The project's checks gain a run of the kit's antenna deck on the top's GDS, in the reading where only
  a diode protects a gate, over every net that crosses a partition edge.
- Verification. The top's proofs have four times their time-out, so that mutant 9 is proved on a loaded
  machine. The bench has stimulus for each surviving mutant, none of which it catches, and a workload run that
  measures its second frame alone, 28% shorter in simulated time.
- Tree building. The top's clock tree may not copy gates of the clock network, since copies of the byte clock
  mux carried none of its generated clocks.
- Final figures. Each level's final layout is extracted with the extractor and rules that sign-off uses, and the
  flow's final figures are read one corner and one mode a session with the port budgets read as sign-off reads
  them. All sixteen lie within 20 ps of sign-off's, fifteen within 3 ps (record H2). The layouts and the
  hand-off are those of R2; ``7_eco.spef`` now holds that extraction.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``column_partition`` (P14)
     - ``pyrenees_tcon`` (T10)
   * - setup slack, slow corner
     - +1.624 ns
     - +2.382 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.091 ns
   * - static IR drop
     - 0.031% (limit 1%)
     - 0.068% (limit 2%)
   * - power, workload's measured frame, typical corner
     - 3.06 mW
     - 19.06 mW with the partitions
   * - spare cells and tie cells
     - 90 and 36
     - 90 and 36
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 19 of 20

Known limits
~~~~~~~~~~~~

- The flow's repairs before the final stage keep the router's own extraction and port budget reading; the
  broadcast paths into the partitions read up to 33 ps more hopefully there than at sign-off (record H2), with
  +3.09 ns of setup at sign-off. The partition's timing views for the top are extracted by the router.
- The top still catches 26 of 30 mutants, one more than the bar. Survivors 2, 4, 17, 28 and 98 change no port
  under any input that the ports accept (specification, section Verification).
- Known defect of releases 1.0 and 1.1, fixed in release 1.2: ``STATUS.truncated`` is also set when a burst or
  a PHY reset cuts short a passed long packet that is not an accepted pixel line (a blanking packet, a 640-byte
  packet of another virtual channel, a pixel-type packet of another word count, or a pixel line before the
  VSYNC start), where the interface document sets it only for an accepted pixel line (design review W1).
- The top's scan enable and its reset port are distributed by repair's repeaters, not by planned trees, since
  they cross the die.
- The spare flops are clocked, which costs 0.10 mW in each partition and at the top over the workload frame.
- The router's noise estimate at global routing still names two reset tree nets of the partition and three at
  the top that switching neighbours could move by up to 0.80 of the supply, although the trees' upper nets are
  routed at twice the spacing. Sign-off does not judge crosstalk, and no check of the project does.
- The three SPEF corners are one extraction with the kit's nominal rules, scaled in capacitance by 1.12 and 0.88.
- The receiver is a black box in DRC and LVS, and its power and IR drop are estimates from its Liberty.
- Sign-off's DRC leaves out density, and it reads the partitions and the SRAMs as black boxes at the top.

Release 1.0
-----------

Release 1.0 of Pyrenees-TCON is the hard block ``pyrenees_tcon``, 6,400 x 1,642 um in IHP SG13G2, with four
placed copies of the hardened ``column_partition``, the receiver macro ``dphy_rx`` and the two lookup SRAMs. Its
RTL is frozen at commit 3ca8576 (two analog row entries a partition). Both levels give SIGNOFF PASS in runs P13
and T9, on commit e633d0f, and the project's own checks pass on the same layouts.

The release was built from a fresh clone of commit b449d99 with ``make signoff THREADS=8``, which gave SIGNOFF
PASS at both levels with the figures of P13 and T9, passed the 13 own checks and made the hand-off. ``signoff run
--release`` then passed at both levels with nothing open (run R1).

Contents
~~~~~~~~

``make handoff`` builds every view below into ``build/handoff`` from the signed-off layouts. The integration
notes describe each file and how it was made.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Views
   * - ``pyrenees_tcon``
     - GDS with the partitions merged, LEF abstract, Liberty at slow, typical and fast from the routed database
       with extracted parasitics, Verilog netlist, SPEF at each corner, SDC of ``func`` and ``shift``
   * - ``column_partition``
     - GDS, LEF abstract, Liberty at three corners, Verilog netlist, SPEF at each corner, SDC of both modes
   * - ``dphy_rx``
     - LEF, Liberty at three corners and the behavioural model, written from the requirements' figures
   * - north pin order
     - ``doc/north_pins.csv``, 544 pins in the driver strip's column order, written by
       ``flow/handoff/north_pins.py`` from the final layout

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``column_partition`` (P13)
     - ``pyrenees_tcon`` (T9)
   * - setup slack, slow corner
     - +1.734 ns
     - +2.512 ns
   * - hold slack, fast corner
     - +0.004 ns
     - +0.086 ns
   * - static IR drop
     - 0.054% (limit 1%)
     - 0.050% (limit 2%)
   * - power, workload run, typical corner
     - 2.67 mW
     - 16.95 mW with the partitions
   * - synthesized cells
     - 6,668
     - 5,173
   * - coverage, lines and branches
     - 100%, 100%
     - 98.5%, 95.2%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 26 of 30, 19 of 20

Known limits
~~~~~~~~~~~~

- The partition's worst hold slack is +0.004 ns at the fast corner, into a frame-buffer data input. It passes
  sign-off, and the ECO stage finds nothing to repair. The flow's hold margin of 0.1 ns on its own parasitics
  leaves less at sign-off's extraction.
- The three SPEF corners are one extraction with the kit's nominal rules, scaled in capacitance by 1.12 and 0.88.
- The receiver is a black box in DRC and LVS, and its power and IR drop are estimates from its Liberty.
- Sign-off's DRC leaves out density, and it reads the partitions and the SRAMs as black boxes at the top.
- Four mutants of the top survive, none of which changes a port under any input that the ports accept
  (specification, section Verification).
- The top's mutant verdict had one mutant to spare and depended on the load on the machine. A fresh clone of
  92e2b44 built with ``make signoff THREADS=8`` on another machine of the same kind gave the layout figures of
  P13 and T9 to the last digit and SIGNOFF PASS for ``column_partition``, but SIGNOFF FAIL for
  ``pyrenees_tcon`` on mutants: 25 of 30 (83.3%, bar 85%), so no hand-off was made. Besides the four known
  survivors and control mutant 98, mutant 9 (bit 3 of ``plane1_row`` inverted in the compare with
  ``ROW_LIMIT`` in ``row_scheduler``) survived, because sign-off's proof that it changes nothing did not
  finish within its time-out under the load of eight parallel jobs, and an undecided mutant counts as a
  survivor. ``signoff run --release`` on the top in the same clone afterwards, with sign-off's own job count,
  proved mutant 9 and passed (26 of 30). The verdict at the top therefore held where the proofs had the
  machine to themselves (runs T9 and R1) and failed where they did not. Release 1.1 gives the proofs four
  times their time-out and adds tests for the survivors.
