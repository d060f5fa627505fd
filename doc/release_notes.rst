Release notes
=============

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
