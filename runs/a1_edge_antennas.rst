A1: antennas at the partition edges
===================================

The top's diode script said that the partition's abstract carries no antenna figures, while the integration
notes said that it does. This run reads the abstract, measures what the router's antenna check makes of it, and
adds a check of the nets across the partition edges by the PDK's antenna deck in a strict reading. Every run
below is on the layouts of release 1.0 as built: the top's ``7_eco`` DEF and merged GDS (sha256 ``a8093d70...``,
the GDS that the last sign-off of the top read) and the partition's ``7_eco`` DEF and GDS. Nothing was re-laid.

The abstract
------------

The abstract that the top reads (``build/pyrenees_tcon/partition_views/column_partition.lef``) is written by the
router in the partition's view step and is the same file as the handed one. It carries figures on every signal
pin: all 41 inputs have ``ANTENNAMODEL OXIDE1``, ``ANTENNAGATEAREA`` (41 entries) and the partition's worst
ratios, and all 140 outputs have ``ANTENNADIFFAREA`` (143 entries, three of them on the inputs ``scan_in[0]``,
``slot_row[4]`` and ``slot_row[8]``). Partial metal areas are given on 34 inputs and 99 outputs. The supply pins
carry none. The script's comment was wrong, and the integration notes' table row was right.

The router's check reads them
-----------------------------

``check_antennas`` was run on the top's final DEF with the platform's and the macros' LEF and the abstract, first
as built and then with the 720 diodes of ``flow/top/partition_antennas.tcl`` disconnected, and with copies of the
abstract from which some figures were taken out. Its verbose report lists all 164 partition inputs as gates, and
the cumulative ratio of each starts from the pin's ``ANTENNAMAXAREACAR``. At ``u_partition0/pix_code[0]``, whose
abstract gives 41.13, the Metal4 lines read::

  Partial area ratio:    6.94
  Cumulative area ratio:   48.08

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Abstract
     - Nets over the limit, diodes in
     - Nets over the limit, diodes out
   * - as built
     - 0
     - 11 (12 gates)
   * - without ``ANTENNADIFFAREA``
     - 0
     - 30
   * - without any antenna figure
     - 0
     - 18, and the 164 partition inputs are no gates
   * - without ``ANTENNAPARTIALMETALAREA``
     - 0
     - 10 (``rebuffer1522/A`` on ``slot_kind[0]`` of ``u_partition2`` passes)
   * - without ``ANTENNAMAX*``
     - 0
     - 10 (``u_partition3/pix_row[1]`` passes, four ratios fall by 8 to 22)

So the check counts the inputs' gate area, their worst ratios and the metal behind them, and the outputs'
diffusion. The diffusion protects only from Metal4, the pin's layer, upwards: without the diodes,
``rebuffer1317/A``, which ``u_partition0/slot_miss`` drives, is over the limit from Metal3 (415) with the
abstract's diffusion in place.

Strict deck on the merged GDS
-----------------------------

The PDK's deck was edited at run time as the sign-off tool's notes on closing for this PDK give, so that
diffusion protects a gate only on the layers through which it is joined, and run in its default deep mode on the
top's merged GDS (``-rd threads=2``, which the deep mode hardly uses: the run held about one core). No clipping was
needed to keep it short.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top's GDS
     - Deck
     - Markers
     - Wall time
   * - as built
     - strict
     - 0
     - 9 min 8 s, 1.5 GB
   * - the 720 edge diodes taken out
     - strict
     - 108, on 12 gates
     - 8 min 32 s
   * - the 720 edge diodes taken out
     - the PDK's own
     - 0
     - 9 min 47 s

Without the diodes the strict reading finds the same 11 nets and 12 gates as the router's check. Ten ratios agree
within 0.6%, ``u_scheduler.addr_delay[2]$_DFF_PN0_/D`` reads 3% higher (832.4 against 807.9) and
``rebuffer1380/A`` 16% higher (359.5 against 309.6). The PDK's unmodified deck finds nothing in that GDS.

.. list-table:: Gates over the limit with the edge diodes taken out
   :header-rows: 1
   :widths: 12 22 30 12 10 14

   * - Net
     - Partition pin
     - Gate
     - From
     - Ratio
     - Verdict
   * - ``_00061_``
     - ``u_partition0/slot_miss``
     - ``rebuffer1317/A``
     - Metal3
     - 416.7
     - fails
   * - ``_00125_``
     - ``u_partition1/scan_mode``, ``u_partition2/scan_mode``
     - ``load_slew2979/A``
     - Metal5
     - 458.2
     - fails
   * - ``_00125_``
     - ``u_partition2/scan_mode``
     - ``u_partition2/u_reset_sync.u_bypass/S``
     - Metal5
     - 352.5
     - fails
   * - ``net1227``
     - ``u_partition2/scan_out[0]``
     - ``output1227/A``
     - Metal3
     - 279.1
     - fails
   * - ``net1379``
     - ``u_partition2/pix_row[0]``
     - ``rebuffer1380/A``
     - Metal3
     - 359.5
     - fails
   * - ``net1387``
     - ``u_partition3/pix_row[1]``
     - ``u_partition3/input975/A``
     - Metal4
     - 211.5
     - stands
   * - ``net1390``
     - ``u_partition1/pix_row[2]``
     - ``u_partition1/input976/A``
     - Metal4
     - 227.5
     - fails
   * - ``net1427``
     - ``u_partition0/pix_valid``
     - ``u_partition0/input983/A``
     - Metal4
     - 242.0
     - fails
   * - ``net1448``
     - ``u_partition2/pix_weight[2]``
     - ``rebuffer1449/A``
     - Metal3
     - 472.4
     - fails
   * - ``net1521``
     - ``u_partition2/slot_kind[0]``
     - ``rebuffer1522/A``
     - Metal4
     - 470.9
     - fails
   * - ``net1544``
     - ``u_partition0/slot_row[2]``
     - ``u_scheduler.addr_delay[2]$_DFF_PN0_/D``
     - Metal3
     - 832.4
     - fails
   * - ``net2560``
     - ``u_partition3/pix_valid``
     - ``u_partition3/input983/A``
     - Metal4
     - 228.2
     - fails

For a top gate the fix is a diode beside it joined below the first layer over the limit, and for a gate inside a
partition a diode beside the partition's pin on the top's side. Those are the script's diodes, and with them in
place no gate is over 200, so the script's behaviour stays as it is. Only its comment was corrected.

The check
---------

``make check-antenna-edge`` runs the strict deck on the top's merged GDS and maps each marker to its net by
geometry, through the GDS hierarchy, the DEF of each level and the cell's labelled Metal1 pins (integration
notes, section Antennas). On the layout as built, with ``CHECKS_DIR=build/ha_check THREADS=2``, in 9 min 21 s::

  antenna_edge: deck ran 558 s on build/pyrenees_tcon/results/7_eco.gds
  antenna_edge: PASS 0 markers, 714 nets across the column_partition edges, 0 gates on them listed as standing
    and none over 220

Its mapping and verdicts, run on the deck's report of the GDS without the edge diodes, list the 12 gates above
and fail on the 11 over 220.

The fault ``edge_diode_removed`` takes the diode beside ``output1227``, the port buffer of ``scan_out[4]``, out of
the top's GDS. ``THREADS=1 signoff run signoff/pyrenees_tcon.toml --only faults --out build/ha_faults -j 2`` (19
minutes) ran the check on a clean copy, where it passed in 533 s of deck time, and on the damaged one::

  antenna_edge: net1227 (u_partition2/scan_out[0]) gate output1227/A: Ant.b from Metal3, ratio 279.1, fails.
    Fix: a diode beside the gate, joined to it below Metal3
  antenna_edge: FAIL 1 gates on nets across the column_partition edge over the ratio that may stand: net1227
    at output1227/A 279.1
  PASS  faults       11 of 11 items passed, 1167 s

The wording of the failure line was changed after this run, and a marker without a ratio was made a failure.
Neither changes the verdicts above.

On the layout of release 1.1 a hold buffer stands between the port buffer of ``scan_out[4]`` and the partition's
pin, and the fault's build found no diode beside the port buffer (run T10). The fault now takes every diode named
``partition_antenna_*`` out of the GDS, which does not depend on one net of one layout. On T10's GDS with the 720
edge diodes taken out, the check (run by hand on a copy, 11 minutes) lists five gates and fails::

  antenna_edge: FAIL over 220 on nets across the column_partition edge, 3 in all: _00064_ at rebuffer1356/A 400.1;
    net1220 at output1220/A 233.2; net1396 at rebuffer1395/A 352.2

Two more gates read 206.7 and 206.3, which stand within 220.

Open and unchecked
------------------

The check reads the partition's inside only as far as the nets through its pins. The strict reading of nets that
stay inside one level is left to sign-off's antenna check, and no such marker was seen. The comment change in
``flow/top/partition_antennas.tcl`` changes the content stamp of the top's routing stage, so the next ``make``
reroutes the top from its clock-tree database.
