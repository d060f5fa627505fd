H1: flow and sign-off timing correlation
=======================================

In release 1.0 the partition's worst hold at sign-off was +0.004 ns at the fast corner, into ``A_DIN[41]`` of
bank 1, while the flow's final report read +0.05 ns on the same input. The flow had repaired hold to a margin of
0.1 ns on its own parasitics, so its figures could not be used to hold sign-off's hold above +0.05 ns. These runs
find the cause, fix it in the flow's parasitics and rebuild both levels.

Runs
----

The 1.0 layouts were timed again in sessions of the router that load ``6_final.odb`` and read either the flow's
extraction or sign-off's SPEF files. The fixed flow was then built from a clean checkout with
``make partition-views THREADS=3`` and ``make top-final THREADS=3``, and each level's ``6_final.def`` was timed
by ``signoff run ... --only timing -j 3`` (configurations with ``[files]`` pointed at ``6_final``). A rebuild of
1.0 with three threads gave a ``6_final.def`` identical to the released one, so the 1.0 figures below stand for
both thread counts.

Path
----

Flow, ``reports/6_finish.rpt`` of 1.0 (two decimals)::

  0.60 ^ u_plane_packer.stage_data[41]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  0.98 ^ u_bank_controller.g_bank[1].u_sram.u_macro/A_DIN[41] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
  0.55 ^ u_bank_controller.g_bank[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
  0.36    0.93   library hold time
          0.05   slack (MET)

Sign-off, ``timing/func/fast_1p32V_m40C/hold.rpt`` of 1.0::

  0.6409 ^ u_plane_packer.stage_data[41]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  0.9933 ^ u_bank_controller.g_bank[1].u_sram.u_macro/A_DIN[41] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
  0.6142 ^ u_bank_controller.g_bank[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
  0.3610    0.9896   library hold time
            0.0037   slack (MET)

Cell by cell, the capture clock reaches the bank 62 ps later at sign-off (0.5524 against 0.6141 ns of network
delay) and the launch clock 40 ps later (0.6012 against 0.6410). The data path differs by less, and the SRAM's
hold time by 5 ps. The first clock stage shows it most: ``clkbuf_leaf_0_clk_core`` takes 0.20 ns with its input
wire in the flow and 0.2439 ns at sign-off.

Cause
-----

The timer, the constraints, the derates and the SRAM views were ruled out first. The router, given sign-off's
SPEF files, reads sign-off's figures within 1 ps (fast hold +0.0038, slow setup +1.7340 ns). The SDC that the
flow writes keeps the 5% derates, and sign-off's copy of the SRAM's fast Liberty file is the one that the flow
reads. The difference is in the parasitics, in two parts.

- Via resistance. The platform's wire script sets each cut to 2 ohm on Via1 to Via4 (0.4 and 0.22 ohm on
  TopVia1 and TopVia2), a tenth of the technology LEF's 20, 4 and 2.2 ohm. The database keeps these values, and
  the final extraction takes them. Sign-off extracts with the LEF's values. On the partition the flow's SPEF
  held 0.67 Mohm of resistance in all, sign-off's nominal file 2.41 Mohm, with the capacitance within 3%.
  ``clknet_0_clk_core`` had 939 ohm against 1626 ohm. Extracted again with the LEF's cut values, the totals
  agree within 0.4%.
- Corners. Sign-off scales one nominal extraction by 1.12 in capacitance at the slow corner and by 0.88 at the
  fast one. The flow's final report reads the nominal file at both corners, and its estimates before routing
  also take the nominal values at both.

Each part on the 1.0 partition, in ns:

.. list-table::
   :header-rows: 1

   * - parasitics read by the router
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - flow's extraction (as released)
     - +1.7631
     - +0.1534
     - +2.6669
     - +0.0488
   * - with the LEF's cut resistance
     - +1.7385
     - +0.1437
     - +2.6230
     - +0.0335
   * - and scaled by 1.12 and 0.88
     - +1.7298
     - +0.2190
     - +2.6605
     - +0.0072
   * - sign-off's SPEF files
     - +1.7340
     - +0.2066
     - +2.6604
     - +0.0038
   * - sign-off's report
     - +1.7343
     - +0.2070
     - +2.6592
     - +0.0037

At the top the same two parts moved the fast hold from +0.0997 to +0.0866 ns (sign-off +0.0858) on the 1.0
layout.

Fix
---

- The flow reads its layer values from a script of the project (``LAYER_PARASITICS_FILE``). It reads the
  platform's nominal values from the platform's wire script and gives the estimates those values times 1.12 at
  the slow corner and 0.88 at the fast one, and each cut the resistance that the technology LEF gives it. The
  same cut values are set in the ECO round and the top's timing script, which load the platform's wire script
  themselves.
- A hook after the final report of the partition (``POST_FINAL_REPORT_TCL``) writes a copy of the extraction for
  each corner with the corner's capacitance factor, reads each for its corner and writes the final report again.
  The top's timing script and the partition's timing views read the copy of their corner too.
- The top repairs hold with a margin of 0.13 ns. The partition keeps 0.1 ns.

Results
-------

Flow figures are those of its final report on its own extraction, read to four places in a session of the
router on ``6_final.odb`` (two corners at the partition as in its final report, one at a time at the top as in
its timing script). Sign-off figures are from ``report.json``. Slacks in ns, both modes alike.

.. list-table::
   :header-rows: 1

   * - level, run
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - partition 1.0, flow
     - +1.7631
     - +0.1534
     - +2.6669
     - +0.0488
   * - partition 1.0, sign-off
     - +1.7343
     - +0.2070
     - +2.6592
     - +0.0037
   * - partition fixed, flow
     - +1.6250
     - +0.2701
     - +2.7763
     - +0.0896
   * - partition fixed, sign-off
     - +1.6272
     - +0.2675
     - +2.8004
     - +0.0880
   * - top 1.0, flow
     - +2.6645
     - +0.2301
     - +4.1559
     - +0.0997
   * - top 1.0, sign-off
     - +2.5121
     - +0.2082
     - +4.2332
     - +0.0858
   * - top fixed, margin 0.1, flow
     - +3.0293
     - +0.2492
     - +4.1072
     - +0.0559
   * - top fixed, margin 0.1, sign-off
     - +3.1069
     - +0.2353
     - +4.1211
     - +0.0534
   * - top fixed, margin 0.13, flow
     - +3.2213
     - +0.3217
     - +4.1574
     - +0.0703
   * - top fixed, margin 0.13, sign-off
     - +3.3077
     - +0.3042
     - +4.1851
     - +0.0652

Sign-off's worst hold is now +0.088 ns at the partition and +0.065 ns at the top, at the fast corner in both
modes, and +0.16 and +0.15 ns at the typical corner. The ECO stage of the partition finds nothing to repair. The
fixed partition has 264 hold buffers (363 in 1.0) and 626 clock buffers (530). The top has 2,818 repair buffers
(1,790 in 1.0) and 201 clock buffers (114), since its tree and repairs now see the cuts' resistance.

Open
----

- Port budgets. Where the worst setup is on a port path, the flow reads less than sign-off: 24 ps at the
  partition's fast corner (``scan_out[1]`` in the flow, ``slot_row[5]`` at sign-off), 86 ps at the top's slow
  corner (``row_addr[1]``) and 28 ps at its fast corner (``row_addr[2]`` and ``row_addr[1]``). The SPEF files are not the cause, since the router reads +3.2222 ns at the
  top's slow corner on sign-off's own file, where sign-off reads +3.3077 ns. These budgets count from a
  reference register near the mean clock arrival. For setup the router times that register's clock by its early
  arrival (2.4254 ns) and credits the tree it shares with the launching register (0.1752 ns). Sign-off takes
  the late arrival of its register (2.6855 ns) and credits nothing. The flow's figure is the more pessimistic
  one, and no setting of the flow changes it.
- Extraction. The router's extraction gives 1.6% more capacitance in all than sign-off's (3.7% more on the
  median net), which its options do not change. Long wires therefore read slower in the flow. On the 1.0 top,
  with both parts of the fix, the reset wire to the partitions (7.5 ns at the slow corner) read 100 ps less
  slack than on sign-off's files.
- The router's own setting that aims its timing at a sign-off with crosstalk factors was tried on the fixed
  partition. It read -2.40 ns of setup and -0.25 ns of hold where sign-off reads +1.63 and +0.088 ns, and its
  plain form read no closer than the flow without it. It is not used.
- Only the timing checks ran on both levels, and placement, routing, antenna and clocks on the partition. DRC,
  LVS, IR drop, flat timing across the levels, the top's ECO stage and the hand-off views were not rerun.

Later attempts
--------------

The study above was made before the candidate of release 1.1 was built. Two more attempts followed on that
candidate (runs P14 and T10).

- The stock detailed placement step sources the platform's wire script again, so from ``3_5_place_dp`` on the
  database held the platform's cut values, and the script that set the cuts, which read them back from the
  database, set the platform's values again. It now reads the technology LEF. With that alone the top's slow
  setup moved from 59 ps better than sign-off to 80 ps worse, since the router's extraction gives long nets
  about 2% more capacitance. A final extraction with one layer of context, written over the flow's SPEF, brings
  long nets to within 0.2% and is part of the flow.
- The figures that stayed apart were timed again in OpenSTA on the same layouts. On sign-off's own SPEF, OpenSTA
  reads the partition's port paths at ``slot_kind[0]`` and ``scan_out[1]`` 20 to 22 ps from sign-off, so the gap
  on port paths lies in how the port budgets' reference register is timed, not in the parasitics. On the flow's
  SPEF it reads the top's reset chain from ``rst_core_n`` 69 ps slower than on sign-off's, which is the extraction
  of its many short nets; no option of the extraction (coupling reach 2 and 5 tracks, context of 0 to 5 layers)
  removed it.

The bound of 20 ps holds in release 1.1 on the paths between registers and macros at both levels, and stays open
on port paths (up to 61 ps) and on the top's reset chain (72 ps), with the flow on the safe side in each.

Record H2 closes both: the reference register and the reading of its clock explain the port paths, and the
router's extraction the reset chain.
