H2: the flow's final figures against sign-off's
================================================

After record H1 and runs P14 and T10, the flow's final figures lay within 20 ps of sign-off's on the paths
between registers and macros, but not on port paths (up to 61 ps at the partition and 53 ps at the top) nor on
the top's reset chain from ``rst_core_n`` (72 ps). This study takes the remaining gaps apart on the layouts of
run R2 (a clean checkout of 1fad80b, whose layouts equal those of P14 and T10) and fixes each where it arises.

Runs
----

Sessions of the router and of OpenROAD were run on R2's ``6_final`` databases and DEF files, with sign-off's
SPEF files of R2 or with the flow's own extraction, one corner a session unless stated. Sign-off's figures are
those of R2's ``report.json`` and its path reports. The fixed flow (commit 786823b) was then run on the same build
(``make signoff-build THREADS=8``: the new final extraction and figures, the top's final stage for its timing
script, and the ECO stage of both levels, which changed nothing), and on a clean checkout in run R3.

Causes
------

Three causes stood between the flow's final report and sign-off's.

- **The reference register.** The constraints choose each port budget's reference register when they are
  read, as the register nearest the mean clock arrival at every corner that is loaded. The partition's final
  report had both corners loaded, and so chose ``u_analog_entries.g_entry[0].codes[70]``, where sign-off, one
  corner a session, chose ``u_plane_packer.plane[179]`` at the fast corner and ``codes[190]`` at the slow one.
  The top's timing script read the constraints before the parasitics, so its choice was made on arrivals
  without wires. At ``slot_kind[0]`` (slow hold) the flow read +0.2658 ns from ``codes[70]`` (early arrival
  1.4681 ns) and sign-off +0.2872 ns from ``codes[190]`` (1.4892 ns). With one corner loaded and the
  parasitics read first, the router read +0.2847 ns.
- **The side of the reference register's clock.** At ``scan_out[1]`` (fast setup), with the same reference
  register ``plane[179]`` and sign-off's own SPEF, the router takes the register's early clock arrival
  (10.6036 ns) and credits 0.0094 ns of clock path that it shares with the launching register, and reads
  +2.7309 ns. Sign-off takes the late arrival (10.6677 ns), credits nothing, and reads +2.7852 ns. Sign-off's
  hold reports take the early arrival, at the input ``slot_kind[0]`` as at the top's output
  ``apb_prdata[16]``: sign-off reads the reference register on the data path's side, late for setup and early
  for hold, at inputs and outputs alike.
- **The extraction.** With the reference register set aside, the router times sign-off's own SPEF within 3 ps of
  sign-off on the paths between registers and macros at both levels (below). On its own extraction, the top's
  reset chain from ``rst_core_n`` (about 50 buffers) read up to 72 ps slower, and the broadcast paths to
  partition 3 up to 33 ps faster. Net by net on the top, the router's extraction gives the median net of about
  1 fF 14% more capacitance than sign-off's and of about 0.3 fF 29% more, some 0.06 fF a resistor segment (in
  the nets looked at one by one, as coupling); the median net over 30 fF agrees within 0.3%, and the total
  resistance within 0.4%.

The router's extraction settings were tried on the top, func mode, slow corner (slack in ns; each column one path,
the first two from ``rst_core_n``, the rest from the named register into ``u_partition3``):

.. list-table::
   :header-rows: 1

   * - parasitics
     - to ``partition_antenna_160/A``
     - to ``u_core_reset.stage1``
     - ``slot_row[2]``
     - ``slot_row[1]``
     - ``pix_weight[1]``
     - ``pix_row[2]``
   * - sign-off's report
     - +2.3821
     - +2.8447
     - +3.0929
     - +3.2589
     - +3.3076
     - +3.4169
   * - sign-off's SPEF, router's timer
     - +2.3793
     - +2.8419
     - +3.0932
     - +3.2599
     - +3.3073
     - +3.4189
   * - router, one layer of context (flow of 1.1)
     - +2.3099
     - +2.7728
     - +3.1153
     - +3.2809
     - +3.3409
     - +3.4333
   * - router, default context
     - +2.2839
     - +2.7547
     - +3.0430
     - +3.2134
     - +3.2792
     - +3.3549
   * - router, no context
     - +2.4074
     - +2.8596
     - +3.1948
     - +3.3622
     - +3.4513
     - +3.5284
   * - router, two layers of context
     - +2.2868
     - +2.7572
     - +3.0481
     - +3.2201
     - +3.2863
     - +3.3596
   * - router, older engines (three alike), one layer
     - +2.3407
     - +2.8009
     - +3.1012
     - +3.2538
     - +3.3310
     - +3.4084
   * - router, older engine, no context
     - +2.4046
     - +2.8576
     - +3.1522
     - +3.3081
     - +3.4013
     - +3.4716
   * - router, coupling reach 1 track, one layer
     - +2.7169
     - +3.0479
     - +3.6154
     - +3.6789
     - +3.8140
     - +3.8567
   * - router, coupling reach 3 tracks, one layer
     - +2.3286
     - +2.7862
     - +3.1346
     - +3.2936
     - +3.3492
     - +3.4718
   * - router, LEF resistance, one layer
     - +2.2906
     - +2.7587
     - +2.9837
     - +3.0619
     - +3.2007
     - +3.2544

A coupling threshold of 0.1 fF and the newest engine by name gave the flow's figures to the last digit. No setting
brought both the reset chain and the broadcast paths within 20 ps: what shortens the one lengthens the other,
since the short nets of the chain and the long nets of the broadcast differ from sign-off's in opposite
directions. The router's extraction thus fails at this step, and OpenROAD's extractor, the one that sign-off
runs, stands in for it.

Fix
---

- **Final extraction** (``flow/scripts/final_rcx.tcl``, a stage of its own after the final stage of each
  level). OpenROAD reads the level's final DEF and LEF files, takes each cut's resistance from the technology
  LEF, and extracts with the kit's rules file, which is the platform's. Its nominal SPEF equalled sign-off's net
  for net: 10,553 nets at the partition and 9,343 at the top, total capacitance and resistance equal to the last
  digit. ``7_eco.spef`` is a copy of it, and a layout that the ECO stage changes is extracted the same way.
- **Final figures** (``flow/scripts/final_timing.tcl``). One session of the router for each corner and mode,
  the corner's copy of the extraction read before the constraints, so that the reference register is chosen on
  the layout's clock arrivals at that corner alone.
- **Port budgets as sign-off reads them** (``flow/scripts/port_budgets.tcl``, sourced before the constraints in
  those sessions only). Each delay with a reference pin is set against the clock's ideal edge, shifted by the
  reference register's clock arrival on the delay's side (late for ``-max``, early for ``-min``). Budgets on a
  generated clock keep the router's reading: shifted so, the top's ``scan_out[9]`` on ``clk_scan_byte`` read
  -0.0125 ns of hold, since the router then adds the generated clock's source latency and a shared-path credit.
  The flow's repairs keep the router's own reading, which is the more pessimistic at output setup.
- The top's timing script (``flow/top/report_timing.tcl``), which reports the placed, clock tree and final
  stages, reads the parasitics before the constraints too.

The stock final report (``6_finish.rpt``, and the partition's ``final_corners`` lines) and the top's
``6_final_timing_*.rpt`` stay the router's own reading on its own extraction, for comparison. The partition's
timing views for the top are still extracted by the router, with one layer of context (below).

Results
-------

Flow figures are those of ``reports/6_final_figures_MODE_CORNER.rpt`` (the router's final sessions on the final
extraction); sign-off's are R2's per-mode, per-corner figures. Slacks in ns; the difference is flow less
sign-off.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
     - differences
   * - partition, func, slow
     - +1.6235
     - +1.6239
     - +0.2867
     - +0.2872
     - -0.4 and -0.5 ps
   * - partition, func, fast
     - +2.7850
     - +2.7852
     - +0.0822
     - +0.0819
     - -0.2 and +0.3 ps
   * - partition, shift, slow
     - +17.8475
     - +17.8482
     - +0.2867
     - +0.2872
     - -0.7 and -0.5 ps
   * - partition, shift, fast
     - +18.3851
     - +18.3852
     - +0.0822
     - +0.0819
     - -0.1 and +0.3 ps
   * - top, func, slow
     - +2.3793
     - +2.3821
     - +0.2835
     - +0.2695
     - -2.8 and +14.0 ps
   * - top, func, fast
     - +4.1865
     - +4.1863
     - +0.0908
     - +0.0906
     - +0.2 and +0.2 ps
   * - top, shift, slow
     - +14.8192
     - +14.8190
     - +0.3110
     - +0.3109
     - +0.2 and +0.1 ps
   * - top, shift, fast
     - +18.4976
     - +18.4974
     - +0.0908
     - +0.0906
     - +0.2 and +0.2 ps

Before the fix, at the same corners in func mode, the flow read -61 ps (partition, fast setup), -21 ps (partition,
slow hold), -72 ps (top, slow setup) and -53 ps (top, fast setup) from sign-off; shift mode was not compared then.
Every figure now lies within 20 ps of sign-off's, fifteen of sixteen within 3 ps.

The largest, +14 ps at the top's slow hold, is on the path from the receiver macro's ``rx_data[13]`` to
``u_receiver.u_capture.lane_data[13]``, on the same parasitics: the inverter after the byte clock mux
(``clkbuf_0_clk_byte``) takes 0.1212 ns in the router and 0.1314 ns at sign-off, and the stages after it 1 to 3 ps
less. It is a difference of the two timers' delay calculation behind the mux, where the flow reads the more
hopeful figure; the worst hold at sign-off is +0.0906 ns at the fast corner, where the two agree.

Open
----

- The partition's timing views for the top (``flow/partition/views.tcl``) are still extracted by the router, with
  one layer of context. Sign-off times the top with these views, so the flow and sign-off read the top alike;
  views from the final extraction would change the top's inputs and were left for a later release. Views of the
  R2 partition written the same way from sign-off's SPEF files were compared with the flow's, table by table at
  each table's smallest load (the other load points of the two models are not all the same): the entries
  differed by a median of 0.5 ps at the fast corner and 2.4 ps at the slow one, and by at most 17 and 18 ps, on
  the clock's minimum period.
- The flow's repairs before the final stage read the router's own extraction and port budgets. Both are the more
  pessimistic where they differ on the paths above, except the broadcast paths into the partitions, which the
  router read up to 33 ps more hopefully at the slow corner; the top's worst setup there at sign-off is
  +3.09 ns.
