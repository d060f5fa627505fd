X1: crosstalk on release 1.2 as built
=====================================

The crosstalk checks of the specification (section Signal integrity) were run
on the layouts of release 1.2: the partition, and the top after its
metal-only ECO. The layouts were built again from commit 0d95094 with ``make
signoff-build`` and ``make top-metal-eco`` (four threads), sign-off's
parasitics of both levels were extracted with ``signoff run --only
parasitics``, and the checks of release 1.3 ran on them with release 1.3's
constraints, which add only the transition limit and ``clk_scan``'s driving
cell. The delay and glitch checks ran flat (the top with its four partition
copies) and on the partition alone, and the edge bound ran on the top's final
DEF. An earlier reading of run R4's own layouts gave the same figures, and
release 1.1's layouts give the same delay figures.

Delay
-----

The delay check fails flat and on the partition alone. The flat check took
35 s for its 12 sessions and the partition alone 7 s. Only ``clk_core`` fails.
``clk_apb``, ``clk_byte`` and ``clk_scan_byte`` pass in both readings.

.. list-table:: Flat reading, ``clk_core`` (slack in ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Coupled
     - Plain
     - Loss
   * - setup, ``func``, slow
     - -0.121
     - +1.623
     - 1.744
   * - hold, typical
     - -0.003
     - +0.173
     - 0.176
   * - hold, fast
     - -0.058
     - +0.082
     - 0.140

The worst coupled setup path runs from
``u_partition1/u_beat_sequencer.stage_kind[0]`` to the column bus
(``col_data[28]``). Repair had left rebuffering inverters (``sg13g2_inv_1``)
and an ``sg13g2_a22oi_1`` on it, which drive 0.18 to 0.21 pF on the late side
with slews of 2.8 ns. A small driver on a long wire is the one that doubled
coupling slows most. The worst hold path runs from ``pending_addr[9]`` of
``u_partition3`` to the SRAM's ``A_ADDR[9]``.

Glitch
------

Flat, in ``func``, 112 nets are over a bar. Of the top's own nets, one is in
the clock/reset class and seven are in the other class. The partition copies
have 104 (26 in each copy), all in the other class. Most of these are buffers
that repair added for maximum capacitance and load slew (``sg13g2_buf_2``) on
Metal4 runs of 0.85 to 1 mm across the SRAM strip, with coupling about 0.69 of
the net's capacitance. The partition alone has 28 nets over a bar in ``func``
and 24 in ``shift``. Its clock/reset class stays within its bar, with a worst
peak of 0.138 in both modes, on its ``scan_mode`` input.

The nets over a bar in ``func`` are listed below. ``net1227`` is driven by
``rebuffer1227``, an ``sg13g2_inv_4`` on the ``scan_mode`` repeater chain, over
0.9 mm of Metal5. In ``shift`` the same eight top nets are over, and 24 of the
26 partition nets.

.. list-table:: Top nets over a bar, flat, ``func`` and ``shift`` (peak as a fraction of the supply)
   :header-rows: 1
   :widths: 22 16 12 24 26

   * - Net
     - Class
     - Peak
     - Driver
     - Cell
   * - ``net2539``
     - other
     - 0.534
     - ``rebuffer2539/X``
     - ``sg13g2_buf_2``
   * - ``net1383``
     - other
     - 0.492
     - ``rebuffer1383/Y``
     - ``sg13g2_inv_4``
   * - ``net1480``
     - other
     - 0.489
     - ``rebuffer1480/Y``
     - ``sg13g2_inv_2``
   * - ``net1477``
     - other
     - 0.480
     - ``rebuffer1477/X``
     - ``sg13g2_buf_2``
   * - ``net1607``
     - other
     - 0.477
     - ``rebuffer1607/Y``
     - ``sg13g2_inv_4``
   * - ``net1384``
     - other
     - 0.474
     - ``rebuffer1384/X``
     - ``sg13g2_buf_2``
   * - ``net2478``
     - other
     - 0.455
     - ``rebuffer2478/Y``
     - ``sg13g2_inv_2``
   * - ``net1227``
     - clock/reset
     - 0.358
     - ``rebuffer1227/Y``
     - ``sg13g2_inv_4``

.. list-table:: Partition nets over a bar, flat, ``func``, each in all four copies (class other, bar 0.45)
   :header-rows: 1
   :widths: 26 18 30 26

   * - Net
     - Peak
     - Cell
     - Also over in ``shift``
   * - ``_02476_``
     - 0.526
     - ``sg13g2_a221oi_1``
     - yes
   * - ``net2162``
     - 0.524
     - ``sg13g2_inv_1``
     - yes
   * - ``net2208``
     - 0.522
     - ``sg13g2_buf_2``
     - yes
   * - ``net5123``
     - 0.515 to 0.515
     - ``sg13g2_buf_2``
     - yes
   * - ``net5146``
     - 0.514 to 0.514
     - ``sg13g2_buf_2``
     - yes
   * - ``net5181``
     - 0.513
     - ``sg13g2_buf_2``
     - yes
   * - ``net5176``
     - 0.505
     - ``sg13g2_buf_2``
     - yes
   * - ``net5152``
     - 0.500
     - ``sg13g2_buf_2``
     - yes
   * - ``net5127``
     - 0.497
     - ``sg13g2_buf_2``
     - yes
   * - ``net5137``
     - 0.489
     - ``sg13g2_buf_2``
     - yes
   * - ``_00698_``
     - 0.485
     - ``sg13g2_nand2_1``
     - yes
   * - ``net5170``
     - 0.485
     - ``sg13g2_buf_2``
     - yes
   * - ``net5126``
     - 0.483
     - ``sg13g2_buf_2``
     - yes
   * - ``net5130``
     - 0.481
     - ``sg13g2_buf_2``
     - yes
   * - ``_02634_``
     - 0.478
     - ``sg13g2_nand4_1``
     - yes
   * - ``net5149``
     - 0.474
     - ``sg13g2_buf_2``
     - yes
   * - ``_00739_``
     - 0.474
     - ``sg13g2_nand2_1``
     - yes
   * - ``net5182``
     - 0.471
     - ``sg13g2_buf_2``
     - yes
   * - ``net5156``
     - 0.462
     - ``sg13g2_buf_2``
     - yes
   * - ``net1634``
     - 0.458
     - ``sg13g2_buf_1``
     - yes
   * - ``_00695_``
     - 0.457
     - ``sg13g2_nand2_1``
     - yes
   * - ``net5151``
     - 0.456
     - ``sg13g2_buf_2``
     - yes
   * - ``net5167``
     - 0.455
     - ``sg13g2_buf_2``
     - no
   * - ``net5145``
     - 0.454
     - ``sg13g2_buf_1``
     - yes
   * - ``net5166``
     - 0.452
     - ``sg13g2_buf_2``
     - yes
   * - ``_00607_``
     - 0.452
     - ``sg13g2_nand2_2``
     - no

At release 1.2 the router's noise estimate at global routing named reset tree
nets, among them ``hfn_u_apb_reset_u_bypass_net22`` at the top and
``hfn_u_reset_sync_u_bypass_net_root`` in the partition. The check gives
0.000 for both. They are routed at twice the spacing, and the extraction
rules give coupling only at the minimum spacing, none from 0.42 um on. The
router's estimate does not use the extracted coupling. The worst reset tree
net reads 0.038 at the top and 0.053 in the partition, and the worst net from
a tie cell to reset pins 0.041.

The glitch check also found that the ``func`` constraints set no driving cell
on ``clk_scan``. It now has the driving cell of the other clock ports.

Edge bound
----------

No top wire runs within 10 um of the east or west edge of any partition. On
the north edges the nearest top wire is 2.6 um outside, with at most 0.8 fF on
any one net. On the south edges the nearest is 0.56 um outside. The last
column gives each net's glitch peak as the check figures it and the most that
the bound could raise it to.

.. list-table:: Largest bounds at the south edges
   :header-rows: 1
   :widths: 34 36 14 16

   * - Net
     - Beside
     - Bound
     - Peak
   * - ``net1450`` (top, Metal5)
     - ``u_partition2``, over 599.5 um
     - 21.1 fF
     - 0.088 to at most 0.258
   * - ``u_partition2/scan_out[1]``
     - the top's wires at the south edge
     - 15.6 fF
     - 0.184 to at most 0.230

In the same way the top's ``net2535`` goes from 0.414 to at most 0.443.

Reset trees
-----------

The reset trees report on release 1.2 shows the top's ``scan_en`` at a depth
of 7 to 22 cells with an insertion delay of 1.072 to 2.566 ns at the slow
corner, and ``rst_core_n`` at 9 to 51 cells and 1.273 to 7.621 ns, which
leaves 2.379 ns against its bound of 10 ns. ``scan_mode`` runs through 2 to 10
cells. These nets were repair's repeater chains, not planned trees.

What followed
-------------

The four design rules of the specification (section Signal integrity) follow
from these causes: clock nets at twice the spacing, a transition limit of
0.75 ns, repair and spacing rounds in the ECO stage on the coupled reading,
and planted trees for the top's ``scan_en``, ``scan_mode`` and ``rst_core_n``.

Not checked here: the glitch is judged at the fast corner alone, not at the
typical one. The edge bound is a report with no bar, and its figures were not
judged against the classes' bars.
