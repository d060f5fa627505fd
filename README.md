# Pyrenees-TCON

Pyrenees-TCON is the digital path of a 640 x 480 monochrome micro-OLED viewfinder refreshed at 120 Hz. MIPI DSI
video arrives on a two-lane D-PHY receiver macro. Each 8-bit gray level is mapped through a lookup table to a
3-bit PWM weight and a 7-bit analog code, and a row scheduler locked to the received lines writes four rows in
every line time to the panel's column drivers, over four 128-bit buses from four hardened column partitions
with sixteen frame-buffer SRAMs. The block is built in IHP SG13G2 at 100 MHz.

![Routed top level: four column partitions along the north edge, the receiver macro at the southwest corner](doc/images/pyrenees_tcon.png)

This is release 1.5, which mends three defects of release 1.4 (design review U1 to U3). The receiver passed the
bytes of each burst's HS-trail, which the PHY presents while `rx_active` is still 1, to the packet layer, so
every burst with an EoTp set an ECC bit, a cut line could show trail bytes as gray levels, and a cut header could
be completed from the trail into a line start; the receiver now delays each lane by 8 byte clocks and drops the
trail (specification, section DSI subset accepted). A line that arrived a few cycles before its next line start
could lose its analog entry for good; no line time now begins before the fourth cycle after a line's first pixel
(section Line times). Each side of the register handshake loaded registers that the other domain's reset cleared
asynchronously; each side now takes the other's reset synchronously (section Resets). `ID` reads revision 0x05.
The partition's layout is release 1.4's, byte for byte in its final DEF, and the top is laid out again from
synthesis on release 1.4's floorplan, trees and ECO rounds. The figures were recorded on the candidate in run V2
and confirmed from a clean checkout in run R8; the new cases and check on release 1.4 are in record F2. The top is
not signed off: its sign-off ends open on its mutant score, 24 of 30 against 26, missed by a survivor that no PHY
within the trail limits can reach and by one proof of the sign-off command's that runs out of its CPU limit
(section Open items), every other check passing. The release notes (`doc/release_notes.rst`) list what each
release contains and what it leaves open.

Release 1.4 judged each long packet once, at its header, on the byte side, from a copy of `DSI_CONFIG`, so that
a cut packet of another channel no longer cost the display a line start and a line (design review Y1 and Y2;
runs V1 and R7, record F1). Its top's sign-off ended open on one mutant proof of the sign-off command's.

Release 1.3 laid both levels out again from synthesis and changed the layout against crosstalk, which sign-off
does not judge: the project's own checks measure setup and hold with the coupling read early as grounded and
late doubled, the peak glitch on every quiet net, and a bound on the coupling across the partitions' outlines,
at both levels and flat (specification, section Signal integrity; runs X1, X2, R5 and R6). Clock nets are routed
at twice the spacing, every transition is limited to 0.75 ns, the ECO stage repairs on the coupled reading and
spaces the nets near their glitch bar, and the top's `scan_en`, `scan_mode` and `rst_core_n` are planned buffer
trees (`doc/images/pyrenees_tcon_trees.png`). Releases 1.4 and 1.5 keep all of it.

Release 1.2 was release 1.1's routed top with a metal-only change for design review W1 (`STATUS.truncated` set
only for an accepted pixel line cut short, `ID` revision 0x02), recorded in run M1 and confirmed from a clean
checkout in run R4. Release 1.1 was the RTL frozen at commit 3ca8576, laid out again with spare cells, buffer trees
for the resets and the partition's scan enable, and hold kept at +0.05 ns or more (runs P14, T10, R2 and R3).
Release 1.0 was signed off in runs P13 and T9 and confirmed in run R1. Section Releases gives the commit from
which each is built.

The RTL was frozen at commit 3ca8576, which set `ANALOG_ROWS` to 2 for design review L4. Since then it has changed
only for design review W1, the fix of release 1.4 (design review Y1 to Y3), the mends of release 1.5 (design
review U1 to U4) and the `ID` revision. The die outline set at the freeze is 6,400 x 1,642 um
(10,508,800 um2, 54% utilization of every level's cells and macros over the full width), a goal of the locked
limits, and the layout has it.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`). Run M1 is release 1.2's top on P14's partition,
runs X2, R5 and R6 are release 1.3, runs V1 and R7 are release 1.4, and runs V2 and R8 are release 1.5
(`signoff run --record` on the candidate with the own checks on the same layouts, and the clean-checkout run).
The figures of releases 1.0 and 1.1 are in runs P13 and T9, and P14 and T10.

| target | limit | release 1.2 (P14, M1) | release 1.3 (X2, R5, R6) | release 1.4 (V1, R7) | release 1.5 (V2, R8) |
|---|---|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV | slack >= 0 at 10 ns | partition +1.624 ns (1.1's), top +2.382 ns | partition +1.744 ns, top +3.320 ns | partition +1.744 ns, top +3.046 ns | partition +1.744 ns, top +3.231 ns |
| hold, slow, typical and fast corners, both modes | slack >= 0; 1.1 keeps +0.05 ns (goal) | partition +0.082 ns, top +0.091 ns | partition +0.072 ns, top +0.068 ns | partition +0.072 ns, top +0.101 ns | partition +0.072 ns, top +0.068 ns |
| row writes per 1,736-cycle line time (120 Hz host) | at least 4 | 4.00 | 4.00 | 4.00 | 4.00 |
| slot command to first column beat | at most 6 cycles | 5 | 5 | 5 | 5 |
| receiver capture at both corners | view's 0.6 to 2.0 ns | met (slack check) | met (slack check) | met (slack check) | met (slack check) |
| static IR drop, partition and top | 1% and 2% | 0.031% and 0.068% | 0.055% and 0.053% | 0.055% and 0.084% | 0.055% and 0.050% |
| VDDA and VSSA drop, current density | 2%, technology LEF | 0.084% together, 4% of the DC limit | 0.084% together, 4% of the DC limit | 0.084% together, 4% of the DC limit | 0.084% together, 4% of the DC limit |
| receiver keep-out, no signal over it | nothing inside | none | none | none | none |
| TopMetal2 lines over 5 um wide | 5 um apart beside 50 um | nearest pair 30 um | nearest pair 30 um | nearest pair 30 um | nearest pair 30 um |
| channels between partitions | under 30 um | 20 um | 20 um | 20 um | 20 um |
| DRC (main and extra rules), LVS | clean | clean at both levels | clean at both levels | clean at both levels | clean at both levels |
| antennas across the partition edges, strict reading (own check) | ratio at most 220 | no marker on 723 nets | no marker on 724 nets | no marker on 724 nets | no marker on 724 nets |
| synthesized cells, partition and top | 14,000 and 11,000 planned (locked ceiling 21,000 and 16,500) | 6,668 and 5,150 (patched RTL) | 6,668 and 5,176 | 6,668 and 5,179 | 6,668 and 5,901 |
| cells, all levels (requirements' estimate about 69,000) | no figure to reach | 31,822 synthesized | 31,848 synthesized | 31,851 synthesized | 32,573 synthesized |
| spare cells, partition and top | 1 to 2% of the cells | 90 in each partition; 87 left at the top, 3 taken up | 90 and 90, placed again, with 36 tie cells each | 90 and 90, the top's placed again, with 36 tie cells each | 90 and 100, the top's placed again, with 36 and 40 tie cells |
| utilization, all levels over the top's core | 54% at RTL freeze | 54.8% (fill not counted) | 55.1% (fill not counted) | 55.1% (fill not counted) | 55.3% (fill not counted) |
| die area | 10,508,800 um2 (locked goal) | 10,508,800 um2 | 10,508,800 um2 | 10,508,800 um2 | 10,508,800 um2 |
| flat timing across both levels, both modes, slow and fast | setup >= 0; 1.1 hold >= +0.05 ns | setup +1.623 ns, hold +0.082 ns | setup +1.745 ns, hold +0.068 ns (R5) | setup +1.745 ns, hold +0.072 ns (V1) | setup +1.745 ns, hold +0.070 ns (V2) |
| crosstalk delay, flat and partition alone, slow, typical and fast (own check) | coupled setup and hold >= 0 | setup -0.121 ns, hold -0.058 ns (X1) | setup +1.743 ns, hold +0.055 ns flat; +1.743 and +0.061 ns partition (R5) | setup +1.743 ns, hold +0.061 ns flat; +1.743 and +0.061 ns partition (V1) | setup +1.743 ns, hold +0.061 ns flat; +1.743 and +0.061 ns partition (V2) |
| crosstalk glitch on quiet nets, flat, both modes (own check) | 0.25 (clock/reset), 0.45 (other) | 112 and 104 nets over; worst 0.358 and 0.534 (X1) | none over; worst 0.176 and 0.357 (R5) | none over; worst 0.176 and 0.347 (V1) | none over; worst 0.176 and 0.352 (V2) |
| coupling across a partition outline (own check, bound) | reported | 21.1 fF (X1) | 4.2 fF | 5.2 fF | 5.3 fF |
| top's scan_en, scan_mode, rst_core_n | planned trees | 7 to 22, 2 to 10 and 9 to 51 cells deep (X1) | trees 6 to 8, 4 to 7 and 5 to 6 buffers deep | trees 6 to 8, 5 to 6 and 5 to 6 buffers deep | trees 6 to 8, 5 to 6 and 5 to 6 buffers deep |
| clock slew and port skew, partition and top | 150 ps, 0.5 ns | within (sign-off) | 55.3 ps and 0.087 ns at the partition, 49.7 ps and 0.050 ns at the top | 55.3 ps and 0.087 ns at the partition, 51.4 ps and 0.024 ns at the top | 55.3 ps and 0.087 ns at the partition, 52.0 ps and 0.031 ns at the top |
| flow's 6_final slacks against sign-off's, slow and fast | within 20 ps (release 1.1) | the top's 8_metal_eco figures: 7 of 8 within 3 ps, the slow hold 14 ps | not compared: the ECO stage changes both layouts after the flow's final report, and sign-off reads the ECO's | the ECO stage's final timing on sign-off's parasitics: 16 of 16 figures within 1.4 ps (V1) | the ECO stage's final timing on sign-off's parasitics: 16 of 16 figures within 1.6 ps (V2) |
| scan shift, 0011 through every chain | all chains | the same on the layout after the ECO | the same | the same | the same |
| control outputs known after each reset (four states) | none unknown | none in 14,762 cycles (patched RTL) | none in 14,762 cycles | none in 14,762 cycles | none in 14,930 cycles |
| line and branch coverage, main bench alone | 90% | partition 100%, 100%; top 98.8%, 95.6% | partition 100%, 100%; top 98.8%, 95.6% | partition 100%, 100%; top 98.8%, 97.7% | partition 100%, 100%; top 99.1%, 98.0% (R8) |
| mutants caught, main bench alone | 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 at the top, the same survivors | partition 29 of 30 and 19 of 20; top 26 of 30 and 19 of 20, the same survivors (R6; 25 of 30 in R5's first top run, mutant 9's proof out of CPU time) | partition 29 of 30 and 19 of 20; top 25 of 30 with mutant 9's proof out of CPU time (pending row) and 19 of 20 (V1) | partition 29 of 30 and 19 of 20; top 24 of 30 (missed, pending row: the trail search's oldest-stage mutant, which no run can reach, and the comparator mutant's proof out of CPU time) and 19 of 20 (R8) |
| power over the workload's measured frame, typical corner | none | 3.06 mW and 19.06 mW | 3.03 mW and 18.87 mW | 3.03 mW and 18.90 mW | 3.03 mW and 19.38 mW |
| metal-only change of release 1.2 (frozen check, goals) | no cell added, removed, moved or resized; base layers and Via3 up unchanged | none; 12 nets rerouted, 5 masks changed (Metal1, Via1, Metal2, Via2, Metal3) | — (all layers) | — | — |

The flow's final figures come from an extraction with the extractor and rules that sign-off uses, timed one corner
and one mode a session, with the parasitics read before the constraints and the port budgets read as sign-off
reads them (record H2). Until then the flow read port paths up to 61 ps and the top's reset chain 72 ps from
sign-off (records P14, T10 and H1): its final report chose the port budgets' reference register with both corners
loaded, read output budgets from the other side of that register's clock, and its extraction gave short nets more
coupling and long nets less than sign-off's. The flow's repairs keep its own reading, the more pessimistic on
output setup.

## Using the repository

The repository holds the RTL (`rtl/`), the receiver's model and views (`model/`, `views/`), the testbench and
reference model (`tb/`), constraints by mode (`constraints/`), the flow scripts and settings (`flow/`), the
sign-off configurations and the project's own checks (`signoff/`), the documents (`doc/`) and the run records
(`runs/`). Everything that names the team's synthesis, place-and-route, simulation and equivalence tools, and
their versions, stands in `tools/` (see `tools/README.rst`).

Required tools: the machine's `signoff` command, Verilator, OpenROAD-flow-scripts with the IHP SG13G2 platform
(`FLOW_HOME`, `PDK_ROOT`), KLayout, and the four team tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off on the sources (lock, design, bench, coverage, mutants) with the comparator mutant's own proof, the partition flow through placement with its checks, the equivalence proof, early sign-off of both levels, the floorplan and scan check |
| `tests/run_bench.sh` | every testbench run in Verilator |
| `make partition` | the partition from synthesis to GDS and its views for the top |
| `make top-gds` | the top from synthesis to GDS |
| `make signoff` | both levels of release 1.5 from a clean checkout to GDS through the ECO stage, `signoff run` on the partition and then the top, the own checks, the reset trees report, the correlation of the ECO stage's timing with sign-off's (`make eco-correlation`), and the hand-off if both levels pass |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both levels, the receiver's views, the north pin table and the spare cell table (after `make signoff`, whose parasitics it hands over) |
| `make reset-trees` | insertion delay, depth, recovery and removal of the reset, scan enable and scan mode trees on sign-off's parasitics, with `rst_core_n` against its maximum delay bound |
| `make checks` | the project's own checks on what is built and on the RTL (`make check-comparator-mutant`), the crosstalk checks among them (`make check-crosstalk-delay`, `check-crosstalk-glitch`, `check-crosstalk-edges` and the partition's `-partition` variants) |
| `make doc-images` | the pictures in `doc/images` from the final layouts |

The documents are `doc/specification.rst` (the plan, with its floorplan and clocking), `doc/interface.rst`
(ports and registers), `doc/design_review.rst`, `doc/integration.rst` (hand-off, budgets, pins and power
hook-up), `doc/north_pins.csv` (the north pin order, written by `flow/handoff/north_pins.py`),
`doc/spare_cells.csv` (every spare cell, written by `flow/handoff/spare_cells.py`) and `doc/release_notes.rst`.

## Releases

Each release is built from its own commit with `make signoff THREADS=8` on a clean checkout of that commit, which
builds, signs off and hands off what the table names. The commit of 1.2 builds both 1.1 and 1.2 (the patches in
its `eco/` applied to a copy of the sources), and `make top-metal-eco` there builds release 1.2's top alone from a
built 1.1 top. Later commits change only the documents and records of their release, and for 1.3 also the CI
settings and the own checks (the pending row on the top's mutants, the comparator mutant check, and how the checks
choose sign-off's parasitics), none of which changes a layout: R6 built 1.3's layouts byte for byte from 288a0d3.
Release 1.3 is therefore built from 288a0d3 (or 2e7cf96), and releases 1.4 and 1.5 from the commits that their rows
name; the commits of each keep every file that builds the earlier releases at their own commits, and none of them
changes an earlier release. The scripts and patches of release 1.2's metal-only ECO, which no later layout needs,
stand in `releases/1.2`, copied from 0d95094, the commit at which they run; nothing there is built, signed off or
run in CI (`releases/README.rst`).

| release | commit built | sign-off | clean checkout and release runs |
|---|---|---|---|
| 1.0 | e633d0f (records 92e2b44) | P13 and T9, SIGNOFF PASS | R1: fresh clone of b449d99, `make signoff THREADS=8`, `signoff run --release` PASS at both levels |
| 1.1 | ed46c32 (layouts and hand-off as built from 1fad80b) | P14 and T10 recorded on the candidate | R2: fresh clone of 1fad80b, `make signoff THREADS=8` SIGNOFF PASS at both levels (record 19 of 19 each, 14 own checks, hand-off read back within 1.4 ps), `signoff run --release` PASS at both levels with nothing open; R3: fresh clone of ed46c32, the same, with the flow's final figures within 20 ps of sign-off's |
| 1.2 | 0d95094 (records after it) | M1 recorded on the candidate: SIGNOFF PASS of the top after the ECO, the partition of P14 | R4: fresh clone of 0d95094, `make signoff THREADS=8` (104 min) SIGNOFF PASS at the partition, the 1.1 top and the 1.2 top (record 19 of 19 each), own checks 15 of release 1.1 and 10 of release 1.2, both hand-offs read back, `signoff run --release` on the 1.2 top PASS with nothing open |
| 1.3 | 2e7cf96 (records after it) | X2 on the candidate: both levels' figures recorded, the partition SIGNOFF PASS, the top's groups passing, its DRC alone in 862 s; 20 own checks passing | R5: fresh clone of 2e7cf96, `make signoff THREADS=8`: partition SIGNOFF PASS; top SIGNOFF FAIL at `mutants` alone (25 of 30, one proof out of CPU time), PASS on a rerun of its sign-off in the same clone (`signoff run -j 3`, 33 passed); 20 own checks passing, hand-off read back; `signoff run --release` PASS at both levels with nothing open in a second fresh clone; R6: fresh clone of 288a0d3 (the same layouts), `make signoff THREADS=8` SIGNOFF PASS at both levels in one run (record 19 of 19 each, 21 own checks, hand-off read back), then `signoff run --release` PASS at both levels with nothing open in the same clone |
| 1.4 | 76137a3 (records after it) | V1 on the candidate: both levels `signoff run --record`, partition SIGNOFF PASS, top SIGNOFF OPEN under the pending row alone (25 of 30, mutant 9's proof out of CPU time; faults 18 of 18); 21 own checks passing; correlation within 1.4 ps | R7: two fresh clones of 76137a3 with the same layouts byte for byte; `make signoff THREADS=8`: partition SIGNOFF PASS (record 19 of 19), top SIGNOFF OPEN under the pending row alone (32 passed, record 19 of 19), 21 own checks passing, correlation within 1.4 ps, no hand-off; `signoff run --release`: partition PASS, top FAIL at `mutants` alone |
| 1.5 | 4430b86 (records after it) | V2 on the candidate: both levels `signoff run --record`, partition SIGNOFF PASS, top SIGNOFF OPEN under the pending row alone (23 of 30 before the two new cases; faults 21 of 21); 22 own checks passing; correlation within 1.6 ps | R8: fresh clone of 4430b86 with the same layouts byte for byte; `make signoff THREADS=8`: partition SIGNOFF PASS (record 19 of 19), top SIGNOFF OPEN under the pending row alone (32 passed, mutants 24 of 30, record 19 of 19), 22 own checks passing, correlation within 1.6 ps, no hand-off; `signoff run --release` not run |

Release 1.5 meets every target of section Targets and results on the candidate (run V2) and from a clean checkout
(run R8) but one: the top's mutants item, 24 of 30 against the bar of 26, which stands open under the pending row
(section Open items). So the partition is signed off, while the top's sign-off ends SIGNOFF OPEN, `make signoff`
makes no hand-off from it and exits with that failure. `signoff run --release`, which accepts nothing open, was
not run on release 1.5.

Release 1.4 met every target of section Targets and results on the candidate (run V1) and from clean
checkouts (run R7) but one: the top's mutants item, 25 of 30 against the bar of 26, which stands open under the
pending row. So the partition was signed off and passed its release run, while the top's sign-off ended
SIGNOFF OPEN, `make signoff` made no hand-off from it, and the top's release run failed on that item alone.
Release 1.3 met every target on the candidate (run X2) and from clean checkouts (runs R5 and R6); there
the same mutant's proof got through whenever its preparation fit the command's CPU limit. The release notes give
the details. Release 1.2 changes no cell and no mask below Metal1 or above Metal3 of release 1.1's
top, which sign-off's frozen check proves, and its clean run R4 gave the figures of M1.

## Open items

`signoff/pending` holds one row, `pyrenees_tcon:mutants:all`. The top's mutants item reads 24 of 30 on release
1.5's RTL against the bar of 26 (85%), so the top's sign-off ends SIGNOFF OPEN, `make signoff` reports it as open
and not signed off and makes no hand-off. `signoff run --release` accepts nothing open, so it cannot pass the
top; it was not run on release 1.5.
Two survivors decide it beyond those of earlier releases (specification, section Verification):

- Mutant 5 of the draw, bit 7 of the trail search's reference byte stuck at 1 at the oldest of the receiver's 8
  delay stages. It acts only when a lane's `rx_active` falls with the lane's newest byte 7 byte clocks old, which
  no PHY within the trail limits does and the receiver's model never does, so no run of the bench can catch it.
  A case with trails of all zeros catches the same change at every stage but not at the oldest alone (record
  V2).
- The row scheduler's comparator with bit 3 of `plane1_row` inverted against the limit 480, which changes no
  output, since the compare reads only bits 9 to 5. Sign-off proves such a mutant equivalent before it simulates
  it, under a fixed limit of 20 s of CPU time that the configuration's time-out factor does not raise. On release
  1.3's RTL the proof closed in 0.01 s; on the RTL of releases 1.4 and 1.5 it ended at the limit in every run
  (records V1, R7, V2 and R8), so the mutant counts as a survivor. This part is the sign-off command's: the
  project's own `make check-comparator-mutant` stands in for that proof, writing the mutant's copy of the row
  scheduler, synthesizing it, and proving its netlist equal to the mutant's RTL and then to the design's
  (`tools/README.rst`), and a planted fault in the top's sign-off configuration (the row limit moved to 488,
  where bit 3 counts) makes it fail. It runs in `make ci` and in `make checks`.

With the proof the item would read 24 of 29, still under 85%. While the row stands, a normal run that loses any
other caught mutant of the top also ends open rather than failed; each survivor is named in the run's notes.
