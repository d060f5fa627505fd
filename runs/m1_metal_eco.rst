M1: the metal-only ECO of release 1.2
=====================================

Release 1.2 fixes design review W1 (``STATUS.truncated`` set by a passed long packet that is not an accepted
pixel line) and gives ``ID`` the revision 0x02, on release 1.1's routed top as built, with the base layers and
every mask from Via3 up unchanged. The RTL and bench changes are the patches in ``eco/``, which ``make
eco-sources`` applies to a copy under ``build/pyrenees_tcon_1p2/src``. The stage is ``make top-metal-eco``
(``flow/metal_eco``), which starts from ``build/pyrenees_tcon/results/7_eco.def`` and writes
``build/pyrenees_tcon_1p2/results/8_metal_eco.*``. Run M1 is that stage and ``signoff run
signoff/pyrenees_tcon_1p2.toml --record -j 8`` on the candidate build, whose 1.1 layouts are those of run R3
(commit ed46c32), at commit ca38af4.

The patch
---------

The patched RTL was synthesized as the top is (``make eco-synth``, 5,150 cells without the macros against
5,176). Synthesis maps the read multiplexer afresh, so the patched netlist is no guide to the change: the
fan-in cones of ``apb_prdata[1:0]`` grew from 75 to 84 cells, and that of the ``truncated`` event register
from 3 to 5. The change was mapped by hand instead, onto the functions that the RTL change gives each
register's next state:

- ``event_truncated`` takes ``next & in_line``, where ``next`` is the old next state (net ``_04021_``).
- ``apb_prdata[0]`` takes ``next0 & ~read_id`` and ``apb_prdata[1]`` takes ``next1 | read_id``, where
  ``read_id`` is an accepted read of word 0. The ``ID`` constant's bit 0 was 1 and its bit 1 was 0, and a write
  to ``ID`` loads 0 in both releases.

The decode exists: net ``_03298_``, the output of the NAND3 ``_07242_`` beside the APB registers, is 0 exactly
for an accepted read of word 0. It was found by evaluating every net of the routed netlist over all 2^15 values
of ``PADDR[11:2]``, ``PSEL``, ``PWRITE``, ``PREADY`` and the accept state, and the equivalence proof below
confirms it. Three spare cells then suffice:

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 28 28

   * - spare
     - cluster at (um)
     - function
     - inputs
     - output
   * - ``spare_c02_mux2``
     - c02 (1,817, 231)
     - ``S ? A1 : A0``
     - A1 ``_04021_``, S ``u_broadcast.in_line``, A0 left on its tie-low
     - ``eco_event_truncated_next`` to ``u_broadcast.event_truncated`` D
   * - ``spare_c03_ao21``
     - c03 (2,228, 193)
     - ``A1 & A2 | B1``
     - A1 ``_03256_`` (old next state of bit 0), A2 ``_03298_``, B1 left on its tie-low
     - ``eco_prdata0_next`` to ``u_apb_regs.apb_prdata[0]`` D
   * - ``spare_c03_mux2``
     - c03 (2,232, 193)
     - ``S ? A1 : A0``
     - A1 ``_03258_`` (old next state of bit 1), S ``_03298_``, A0 the cluster's tie-high net
     - ``eco_prdata1_next`` to ``u_apb_regs.apb_prdata[1]`` D

Cluster c02 lies between the ``in_line`` register (1,644, 212) and the event register (1,903, 208), 190 um from
the first and 90 um from the second. Cluster c03 lies 150 um from ``_07242_`` (2,374, 181) and 100 um from the
old next-state gates ``_07200_`` and ``_07202_``. The first mapping took c02's AND-OR for the event. Its output
pin lies under a Metal2 wire of net ``_00153_``, which the route must keep, and the router found no access to
it (DRT-0073, then a short); the mux with its A0 on the tie takes the AND instead.

The drivers that now reach a cluster keep their size. ``make top-metal-eco`` reads their slew and load at both
corners on both layouts (``reports/nets_before_*.rpt``, ``nets_after_*.rpt``); at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 24 18 29 29

   * - net
     - driver
     - release 1.1
     - release 1.2
   * - ``_03298_``
     - ``sg13g2_nand3_1``
     - slew 0.339 ns, load 23.2 fF
     - slew 0.701 ns, load 51.4 fF
   * - ``u_broadcast.in_line``
     - ``sg13g2_sdfrbpq_1``
     - slew 0.153 ns, load 20.3 fF
     - slew 0.337 ns, load 51.6 fF
   * - ``_04021_``
     - ``sg13g2_nor2b_1``
     - slew 0.416 ns, load 31.0 fF
     - slew 0.380 ns, load 28.0 fF
   * - ``_03256_``
     - ``sg13g2_o21ai_1``
     - slew 0.197 ns, load 3.1 fF
     - slew 0.538 ns, load 28.0 fF
   * - ``_03258_``
     - ``sg13g2_o21ai_1``
     - slew 0.206 ns, load 3.8 fF
     - slew 0.441 ns, load 19.6 fF

The limits are 2.507 ns and 300 fF, so no spare buffer was needed. The worst setup slack through any changed
net is +5.91 ns (``in_line``, clk_core) and the worst hold slack +0.236 ns (``in_line``, fast corner).

The route
---------

The patch changes twelve nets. Nine lost a pin or are new and are routed again whole: the three old next-state
nets, the three new nets and the three tie nets that gave up spare inputs. Three only gained a pin and keep
their wiring with a new branch: ``_03298_``, ``u_broadcast.in_line`` and the tie-high net ``spare_c03_hi0``.

The router moves wires that it may reroute, so every other net is held: in a scratch session from the DEF, its
wiring becomes special wiring, which the router neither moves nor reroutes. The first pass routes the nine nets
on Metal1 to Metal3. The second routes the three branches on the first pass's layout. ``in_line`` has a Metal4
wire with two Via3 cuts, and the router reroutes a net whole if it has wire above its top layer, so the second
pass runs up to TopMetal1 with Metal4, Metal5 and TopMetal1 blocked everywhere but around that wire. Without the
blockage the branch ran 170 um along Metal3 and Metal4 with twelve new Via3 cuts. The new wiring of the twelve
nets is spliced into the patched DEF, whose other nets keep the wiring of release 1.1 as written
(``flow/metal_eco/splice.py``), and the router's rule check of the whole spliced layout finds no violation and
no antenna violation on the changed nets::

  route: 9337 nets held, 9 routed: _03256_ _03258_ _04021_ eco_event_truncated_next eco_prdata0_next ...
  route: 9343 nets held, 3 routed: _03298_ spare_c03_hi0 u_broadcast.in_line
  route: Metal4 blocked but around 1 wires of the routed nets
  finish: 0 routing rule violations
  finish: 0 antenna violations on the changed nets

The second pass's own rule report counts the blocked layers against the held wires and supply straps that lie
under the blockage (12,755 entries, none on a routed net); it is not a figure of the layout. The stage takes
33 s on 8 threads, and a second run gave the same DEF byte for byte.

.. figure:: ../doc/images/pyrenees_tcon_1p2_eco.png

   The strip from x 1,620 to 2,400 um and y 120 to 250 um: cells in grey, the three spares taken up in yellow,
   the changed nets' wiring on Metal1 (blue), Metal2 (red) and Metal3 (green), and ``in_line``'s kept Metal4
   wire (orange); cluster c02 is at the left, c03 at the right (``make rev-image``).

The GDS is made as the 1.1 stage makes it, from a folder laid out as the flow's (``gds/6_final.def``), so that
the signal vias keep their LEF views; against 1.1's it has one Via1 instance fewer (six more of one kind, seven fewer of the other), 18 more Via2
instances and the same 6,690 Via3 instances.

Masks
-----

``flow/metal_eco/changed_layers.py`` compares the wiring of every net in the two DEFs, each via counted on its
cut layer and both metal layers, and writes ``reports/changed_layers.txt``::

  changed_layers: Metal1 differs on 12 nets
  changed_layers: Via1 differs on 12 nets
  changed_layers: Metal2 differs on 12 nets
  changed_layers: Via2 differs on 12 nets
  changed_layers: Metal3 differs on 12 nets

Sign-off's ``frozen`` check proves the rest against 1.1's final DEF: the base layers, pins, pin order, outline,
ports and clock tree, and the layers Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, 14
of 14 items with 0 changes, no cell added, removed, resized or moved, and 12 nets rerouted. Release 1.2 needs
five new masks.

Sign-off
--------

``signoff run signoff/pyrenees_tcon_1p2.toml --record -j 8`` on the candidate gave SIGNOFF PASS, 33 checks
passed, with the figures below written to ``runs/signoff.csv`` (``record`` not compared in that run). The
configuration includes the shared part of the top's (``patience``, macros, crossings, allowances, budgets, kept
modules) and adds the frozen check, the goals of no cell added, removed, moved or resized, the faults of the own
checks on release 1.2's files and the fault ``truncated_without_in_line``::

  PASS  frozen       14 of 14 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 197 s
  PASS  rtl          6 of 6 items passed, 275 s
  PASS  routing      6 of 6 items passed, 318 s
  PASS  lvs          11 of 11 items passed, 849 s
  PASS  gatesim      22 of 22 items passed, 857 s
  PASS  drc          3 of 3 items passed, 1138 s
  PASS  mutants      3 of 3 items passed, 1268 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       12 of 12 items passed, 903 s
  SIGNOFF PASS pyrenees_tcon_1p2: 33 passed; not applicable: record

``make checks RELEASE=1p2`` on the same build passed its 10 checks (scan shift through 11 chains, no control
output unknown after five resets on the patched RTL, flat timing of both levels with worst hold +0.082 ns and
worst setup +1.623 ns, the analog supply at 0.084%, the PHY keep-out, TopMetal2 spacing and the edge antennas
with no marker on 723 nets; utilization and the clock tree are reported, and no SDC sets a clock slew limit).
``make reset-trees-top RELEASE=1p2`` reads the six reset trees of the top as in release 1.1: the same ends, depth
and slacks within 2 ps, where the APB reset's earliest end arrives 2 ps later.

.. list-table:: Sign-off figures of the top, release 1.1 (run R3) against release 1.2 (run M1)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1
     - 1.2
   * - setup slack, func slow / typical / fast
     - +2.382 / +3.880 / +4.186 ns
     - +2.382 / +3.880 / +4.186 ns
   * - setup slack, shift slow / typical / fast
     - +14.819 / +17.198 / +18.497 ns
     - +14.417 / +16.996 / +18.373 ns
   * - hold slack, func slow / typical / fast
     - +0.270 / +0.173 / +0.091 ns
     - +0.270 / +0.173 / +0.091 ns
   * - hold slack, shift slow / typical / fast
     - +0.311 / +0.173 / +0.091 ns
     - +0.311 / +0.173 / +0.091 ns
   * - power over the workload's measured frame, typical corner
     - 19.060 mW
     - 19.061 mW
   * - static IR drop
     - 0.068%
     - 0.068%
   * - wire length, Metal2 / Metal3 / Metal4
     - 88,896 / 309,622 / 65,590 um
     - 89,044 / 310,264 / 65,590 um
   * - wire capacitance, slow corner
     - 125.88 pF
     - 126.08 pF
   * - spare cells used and left at the top
     - 0 and 90
     - 3 and 87
   * - coverage, lines and branches
     - 98.5%, 95.2%
     - 98.8%, 95.6%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - cells added, removed, moved, resized; nets rerouted
     - —
     - 0, 0, 0, 0; 12

The shift mode's setup slack fell by 0.40 ns on the APB read paths that run through ``_03298_``, whose NAND3 now
drives the two spares 150 um away (slew 0.70 ns, from 0.34). Every hold figure is unchanged to the picosecond,
so the margin of +0.05 ns holds at every corner in both modes.

What was not checked: the record check compares nothing in a ``--record`` run, and the rule check of the
router and sign-off's DRC cover the changed layers; no separate mask comparison of the GDS was made beyond the
via counts above.
