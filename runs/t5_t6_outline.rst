T5 and T6: top at the frozen RTL, and the outline trial
=======================================================

T5 is the top rebuilt from synthesis at commit 6f742b0, whose DSI parser writes each header byte to a fixed lane
(proved equal to the previous parser), on the partition views of P11 and the floorplan of T4. Its final timing
report gives setup +4.55 ns at the slow corner on clk_core; the sign-off figures are in runs/signoff.csv.

T6 tried the outline derived at RTL freeze. From the routed areas of P11 and T4 (6,016,002 um2 of standard
cells and macros on every level) 54% utilization over the full width gives a die of 6,400 x 1,741 um. The top's
floorplan at 1,756 um and at 1,740 um stopped in the power grid::

  [WARNING PDN-0178] Remaining channel (10.0800, 460.9400) - (1589.7600, 476.5000) on Metal1 for nets: VDD
  [WARNING PDN-0178] Remaining channel (178.0800, 1733.2800) - (452.0800, 1739.0200) on TopMetal1 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

The partitions are placed 10 um below the north edge, while the standard-cell rows (3.78 um) and the TopMetal2
straps (80 um pitch) count from the south edge. At 1,660 um the row just below each partition and the two rows
above them happen to meet a strap; at the other heights they do not, and the grid generator cannot repair the
channel. Moving the die by a whole strap pitch (1,740 um) keeps the straps in phase but not the rows. The fix is to
place the partitions on the row and strap grid counted from the south edge and derive the north margin from it;
until then the layout stays at 1,660 um and the die-area goal is open.

Sign-off of T5 (``signoff run signoff/pyrenees_tcon.toml --only function,logic,timing,layout,lvs,project
--record``), excerpt::

  PASS  slack        42 of 42 items, setup +1.873 ns, hold +0.085 ns
  PASS  gatesim      20 of 20 items
  PASS  coverage     lines 98.5 %, branches 95.0 %
  PASS  power, ir    6.12 mW; drop 0.020 % (limit 2 %)
  OPEN  mutants      23 of 30 (76.7 %, bar 85 %), 18 of 20 in control logic (90 %)
  ERROR lvs          inside/column_partition: nothing shows that this macro is clean
  FAIL  levels       column_partition: no run of its own has judged this GDS

The last two read the partition's own full run, which was being repeated at the time. Once the partition had
passed (run P12), ``--only lvs,levels`` on T5 gave ``PASS lvs 11 of 11`` and ``PASS levels 1 of 1``. DRC was left
out of these runs. The kit's deck on T4's GDS, run apart, reported four Metal4 minimum-area markers (M4.d) at the same place in
each partition, 640 um from its west edge and 3.3 um above its south edge, where the top's wire meets the
partition's pin; two parts of the deck's extra rules had not finished after two hours. The project's own checks on
P11 and T5 all pass (make checks, 13 checks): flat timing setup +1.618 ns and hold +0.044 ns in both modes at both
corners, 11 scan chains shift 0011, no control output unknown after five resets, VDDA and VSSA 0.084 % together.
