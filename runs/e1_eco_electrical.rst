E1: the ECO stage's hold margin and electrical repair (release 1.1)
===================================================================

Release 1.1 keeps a hold margin of +0.05 ns at sign-off on both levels, in both modes and at every corner. The
ECO stage (flow/eco) now acts on every hold end under that margin, where it used to act only on ends below zero,
and pads every end under 0.06 ns. The 10 ps above the margin allow for the change that sign-off's extraction of
the rerouted nets brings. In the runs below the worst hold end read the same, to 1 ps, in the round's own
estimate and after sign-off had extracted the repaired layout. Setup still acts below zero. The stage also times
sign-off's typical corner (1.20 V, 25 C) now, which sign-off's slack check times as well, so it reads six scenes.
Its log counts what lies under the margins, and ends with one of these lines::

  eco: nothing under the margins on the sign-off parasitics, so the stage changed nothing
  eco: nothing under the margins remains after the round
  eco: ends or nets under the margins remain after the round, for sign-off to judge

Runs
----

Every run starts from a copy of the release 1.0 partition layout (``build/column_partition/results``: 6_final
with its .odb, .def, .gds, .spef, .v and .sdc, and 1_2_yosys.v), with an empty ``stamps/final.done`` beside it.
The stage runs through its make rules, pointed at the copy, and sign-off reads the level's configuration with
``build/column_partition/`` replaced by the copy's folder::

  make -o build/COPY/stamps/final.done PART_DIR=build/COPY THREADS=3 partition-eco
  sed 's|build/column_partition/|build/COPY/|g' signoff/column_partition.toml \
    > build/COPY/eco/column_partition_eco.toml
  signoff run build/COPY/eco/column_partition_eco.toml --only slack,electrical,routing,equiv \
    --out build/he3_so_NAME -j 3

.. list-table::
   :header-rows: 1

   * - copy
     - start
     - router options
     - sign-off
   * - he3_part
     - 1.0 layout
     - as in tools/tools.mk
     - he3_so_part
   * - he3_dmg
     - 1.0 layout, damaged
     - as in tools/tools.mk
     - he3_so_dmg_before (damaged layout, slack and electrical only), he3_so_dmg
   * - he3_part_hmo
     - 1.0 layout
     - with hold padding only under the target
     - he3_so_part_hmo
   * - he3_dmg_hmo
     - 1.0 layout, damaged
     - with hold padding only under the target
     - he3_so_dmg_hmo

Damage
------

tests/cases/eco_damage.tcl is run by the router (OPENROAD_EXE in tools/tools.mk) on the 1.0 database::

  DAMAGE_ODB=build/column_partition/results/6_final.odb DAMAGE_OUTPUT=build/he3_dmg/results/6_final \
    DAMAGE_ROUTE_TCL=flow/partition/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
    DAMAGE_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
    $OPENROAD_EXE -no_init -no_splash -threads 3 -exit tests/cases/eco_damage.tcl

It hangs every buffered load of two nets on one sg13g2_buf_1 and removes the other buffers of their trees. The
logic stays the same. ``u_beat_sequencer.beat_select[2]``, a long net, gets 62 loads spread over 550 x 800 um
on ``rebuffer1193`` (15 buffers removed). ``_01150_``, a select into 128 and-or-invert gates, gets 122 loads on
``rebuffer2431`` (28 buffers removed). Both first buffers were already of the smallest size. The two nets were
routed again with no routing violation. Only 6_final.odb and 6_final.def of the copy are damaged. Run on its own
output, the script stops with ``damage: u_beat_sequencer.beat_select\[2\] has no buffer tree``.

Sign-off on the damaged layout (build/he3_so_dmg_before)::

  FAIL  electrical   3 of 19 items passed, 49 s
          fail slew/func/slow_1p08V_125C: 123 pins over; worst _04884_/B2 4.398 ns (at most 2.507), ...
          fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer2431/X 701.3 fF (at most 300),
            rebuffer1193/X 346.7 fF (at most 300)
          fail fanout/func/slow_1p08V_125C: 2 pins over; worst rebuffer2431/X 122 (at most 8),
            rebuffer1193/X 62 (at most 8)
  PASS  slack        36 of 36 items passed, 49 s
  SIGNOFF FAIL column_partition (not signed off): 1 passed; failed: electrical; not run: ...

Repair
------

The round on the damaged copy (build/he3_dmg/excerpts/eco.log, shift mode left out)::

  eco: before func_slow  setup    1.176  hold    0.207
  eco: before func_fast  setup    2.660  hold    0.004
  eco: before func_typ   setup    2.337  hold    0.067
  eco: before worst slew slack -1.887 ns, capacitance slack -0.4013 pF, fanout slack -114
  eco: before under the margins (setup 0.0, hold 0.05): setup 0, hold 8, slew 123, capacitance 2, fanout 4
  eco: 504 cells added, changed or removed, 333 nets to route again
  eco: 0 routing violations after detailed routing
  eco: after  func_slow  setup    1.734  hold    0.328
  eco: after  func_fast  setup    2.660  hold    0.116
  eco: after  func_typ   setup    2.337  hold    0.202
  eco: after  worst slew slack 0.044 ns, capacitance slack 0.0258 pF, fanout slack 0
  eco: after under the margins (setup 0.0, hold 0.05): setup 0, hold 0, slew 0, capacitance 0, fanout 0
  eco: nothing under the margins remains after the round

The stage's fanout count lists each of the two drivers twice, as its report does. The design repair buffered the
two nets with 26 buffers, and the hold repair followed. The eight hold ends under 0.05 ns are data inputs of the
SRAMs in banks 0 and 1 at the fast corner, the worst ``A_DIN[41]`` at +0.004 ns. On the unchanged copy the round
finds the same eight and nothing else, which the stage of release 1.0 passed over::

  eco: before under the margins (setup 0.0, hold 0.05): setup 0, hold 8, slew 0, capacitance 0, fanout 0
  eco: 298 cells added, changed or removed, 305 nets to route again
  eco: 0 routing violations after detailed routing
  eco: after under the margins (setup 0.0, hold 0.05): setup 0, hold 0, slew 0, capacitance 0, fanout 0

Sign-off's figures in the func mode follow. The shift mode reads the same hold. The 1.0 column is release 1.0's
sign-off (build/signoff/column_partition), and the damaged one is he3_so_dmg_before.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - he3_part
     - he3_part_hmo
     - damaged
     - he3_dmg
     - he3_dmg_hmo
   * - setup, slow (ns)
     - +1.734
     - +1.734
     - +1.734
     - +1.180
     - +1.734
     - +1.735
   * - hold, fast (ns)
     - +0.004
     - +0.116
     - +0.062
     - +0.004
     - +0.116
     - +0.062
   * - hold, typical (ns)
     - +0.067
     - +0.202
     - +0.146
     - +0.067
     - +0.202
     - +0.146
   * - hold, slow (ns)
     - +0.207
     - +0.329
     - +0.245
     - +0.207
     - +0.329
     - +0.245
   * - slew, pins over and worst (ns)
     - 0, 0.536 of 0.595
     - 0, 0.551 of 0.595
     - 0, 0.536 of 0.595
     - 123, 4.398 of 2.507
     - 0, 0.551 of 0.595
     - 0, 0.536 of 0.595
   * - capacitance, pins over and worst (fF)
     - 0, 274.1 of 300
     - 0, 274.2 of 300
     - 0, 274.1 of 300
     - 2, 701.3 of 300
     - 0, 274.2 of 300
     - 0, 274.1 of 300
   * - fanout, pins over and worst
     - 0, 8 of 8
     - 0, 8 of 8
     - 0, 8 of 8
     - 2, 122 of 8
     - 0, 8 of 8
     - 0, 8 of 8
   * - cells changed by the round
     -
     - 298
     - 14
     -
     - 504
     - 219
   * - nets routed again
     -
     - 305
     - 14
     -
     - 333
     - 42
   * - router violations, sign-off routing
     - 0, pass
     - 0, pass
     - 0, pass
     -
     - 0, pass
     - 0, pass
   * - sign-off equivalence
     - pass
     - pass
     - pass
     -
     - pass
     - pass

The worst slew in every repaired copy is at ``A_ADDR[0]`` of bank 1's SRAM, which was the worst pin in 1.0.

Hold padding
------------

With the router's options as they stand in tools/tools.mk, its hold repair also keeps slack in hand at ends that
already meet the target. For the 11 ends under 0.06 ns it inserted 157 hold buffers and resized 9 cells, which
lifted the worst end to +0.116 ns and slowed the edge at ``A_ADDR[0]`` from 0.536 to 0.551 ns. With the
router's option that pads only the ends under the target, given in ECO_REPAIR_OPTIONS on make's command line,
the same ends took 8 hold buffers and the worst read +0.062 ns, both in the round's estimate and at sign-off.
The option is now one of the stage's repair options (ECO_REPAIR_OPTIONS in tools/tools.mk).

Not run
-------

The top's ECO round did not run with the new margin or the typical corner. Its sign-off hold in release 1.0 was
+0.086 ns at the fast corner, but the partition's repaired views, which the top reads, were not made. DRC, LVS,
antennas, the grid, IR drop and the other sign-off checks did not run on the repaired copies, and neither did the
flat timing and the project's own checks. The damaged copy's GDS, netlist and SPEF are those of 1.0, and only
sign-off's slack and electrical checks ran on the damaged layout.
