T7 and T8: the frozen outline, and the top's DRC
===============================================

Both runs rebuild the top from its floorplan at the frozen RTL (6f742b0), on the partition views and GDS of P11.
The flow from floorplan to GDS takes under a minute at this level.

T7: the outline of 1,741 um
---------------------------

Commit deb23ee. The die is 6,400 x 1,741 um. At the outline's height the partitions, placed 10 um below the north
edge (y 471), left the rails of the row beneath them 2.28 um from their south edge, and the grid generator stopped
(PDN-0179, as in T6). TopMetal2 strap offsets of 11, 31, 51 and 71 um gave the same channels, so the straps were
not the cause. Lowering the partitions by 0.5, 1.62, 3.0 and 5.4 um showed that the grid closes where the
nearest kept row ends 4.44 um below the partition (0.5 and 3.0 um failed, 1.62 and 5.4 passed), which is where it
ended at 1,660 um. The floorplan now places the partitions' south edge 0.66 um above a row boundary: y 469.38 to
1,729.38 um, 11.62 um below the north edge, with two rows above them.

Final timing of T7 (flow parasitics, 5% derates), slow corner: clk_core setup +2.689 ns, hold +0.826 ns; column
ports +4.533 / +0.653 ns; row ports +3.567 / +0.469 ns; broadcast to u_partition3 +2.605 ns setup. Sign-off of T7
on every group but the bench, coverage, mutants, DRC and faults (``--only``, 14.5 minutes): 25 checks pass, among
them slack (setup +1.996 ns, hold +0.078 ns), grid, ir (0.068%), lvs and the die-area goal (11,142,400 um2).

T8: GDS merge, filler and the top's DRC
---------------------------------------

Commits 0c5b7bb, 89813f7 and 3304746.

Three faults made the top's GDS large and the kit's deck slow (run T4 had two deck parts unfinished after two
hours):

- The stock GDS merge added the partition's GDS to the top's layout cell by cell, so every standard cell and via
  was drawn twice, and the kit's two memory sizes, which define 60 leaf cells under the same names with different
  contents, had both versions drawn over each other in the lookup memories. flow/scripts/merge_block_gds.py now
  merges the partition by content: 68 cells are shared, 60 of the top's are renamed, 76 are copied.
- The strip was filled with one- and two-site filler (711,237 cells at 1,741 um). The four filler sizes that the
  partition uses give 182,813.
- Most of the strip holds no cell. flow/top/trim_rows.tcl cuts the rows before filler placement to tiles of
  19.2 x 15.12 um that hold a cell: 18.8% of the sites stay, in 1,680 row pieces, and 30,825 filler cells remain.

Timed apart, on the strip with the partitions taken out, the extra front-end rules (the deck's slowest part, run
flat on one thread) took 200 s with no filler at all (and found 9 pSD.b markers between cells), had not ended
after 17 minutes with the one- and two-site filler, nor after 9 minutes with the wide filler, and took 214 s with
the rows cut, finding nothing. The GDS fell from 82.5 to 36.0 MB.

Timing and repair are those of T7: the rows are cut after routing. 341 hold buffers at the tree, 558 at global
route, 720 diodes at the partitions' inputs.

Sign-off of T8 with DRC alone (``--only drc``, 9 minutes): no marker in the main or the extra rules. The partitions
are read as black boxes, clean by their own run (P12), and the lookup memories as the kit's.

The full sign-off of T8 and the project's own checks are in the next sections.

Full sign-off of T8
-------------------

``signoff run -j 10 signoff/pyrenees_tcon.toml --record`` on commit 3304746 (16 minutes), excerpt::

  PASS  slack        42 of 42 items passed (setup +1.996 ns, hold +0.078 ns)
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed (lines 98.5%, branches 95.0%)
  PASS  gatesim      20 of 20 items passed
  PASS  power        4 of 4 items passed (17.87 mW, each partition counted with the 2.923 mW of its own run)
  PASS  lvs          11 of 11 items passed
  PASS  ir           4 of 4 items passed (0.068%, 0.82 mV)
  PASS  drc          3 of 3 items passed
  OPEN  mutants      2 of 3 items passed (24 of 30, 80%, bar 85%; 18 of 20 in control logic)
  PASS  levels       1 of 1 items passed
  PASS  goals        4 of 4 items passed (die area 11,142,400 um2)
  PASS  faults       9 of 9 items passed
  SIGNOFF OPEN pyrenees_tcon (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record

The figures are in runs/signoff.csv. The mutants stay in signoff/pending with their survivors.

Own checks on P11 and T8 (``make checks``, 13 checks, all pass): flat timing of both levels, both modes, both
corners, worst setup +1.618 ns (func slow clk_core) and worst hold +0.044 ns (func fast clk_core); 11 scan chains
at the top shift 0011 (8 of 2,246 cells through the partitions, 624, 391 and 207 in the top); no control output
unknown in 14,762 core cycles through five resets; every level 54.5% of the top's core against the 54% of the
freeze (fill not counted); top clock skew 0.079 ns on clk_core at the slow corner, without derates.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` on a fresh clone of f1712ca with an empty HOME (32 minutes): both levels rebuilt from
synthesis to GDS, then ``column_partition``: SIGNOFF PASS (30 passed, its record within 2%); ``pyrenees_tcon``:
SIGNOFF OPEN (31 passed, its record among them; open: mutants), with the same setup (+1.996 ns) and hold
(+0.078 ns) as T8; ``checks: PASS 13 checks``.
