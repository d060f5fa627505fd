# Pyrenees-TCON

Pyrenees-TCON is the digital path of a 640 x 480 monochrome micro-OLED viewfinder refreshed at 120 Hz. MIPI DSI
video arrives on a two-lane D-PHY receiver macro. Each 8-bit gray level is mapped through a lookup table to a
3-bit PWM weight and a 7-bit analog code, and a row scheduler locked to the received lines writes four rows in
every line time to the panel's column drivers, over four 128-bit buses from four hardened column partitions
with sixteen frame-buffer SRAMs. The block is built in IHP SG13G2 at 100 MHz.

![Routed top level: four column partitions along the north edge, the receiver macro at the southwest corner](doc/images/pyrenees_tcon.png)

This is release 1.2: release 1.1's routed top with a functional change made on the metal and via layers alone.
`STATUS.truncated` is now set only for an accepted pixel line cut short (design review W1), and the `ID` register's
revision field reads 0x02. The change takes up three spare cells and reroutes twelve nets on Metal1 to Metal3, so
five masks change (Metal1, Via1, Metal2, Via2, Metal3) and every cell, the base layers and the masks from Via3 up
stay those of release 1.1, which sign-off's frozen check proves. The RTL and bench changes are patches in `eco/`
that make applies to a copy, and the ECO is a scripted stage on 1.1's routed database (`flow/metal_eco`), so one
`make signoff` builds, signs off and hands off both releases. Release 1.2 was recorded in run M1, whose record shows the change
(`doc/images/pyrenees_tcon_1p2_eco.png`), and confirmed from a clean checkout in run R4 (`runs/runs.rst`); the README's last section gives the commits and the release runs'
verdicts. The release notes (`doc/release_notes.rst`) list what each release contains and what it leaves open.

Release 1.1 is the RTL frozen at commit 3ca8576, laid out again from synthesis at both levels with spare cells for
metal-only fixes, buffer trees for the resets and the partition's scan enable, hold kept at +0.05 ns or more at
every corner, a flow that times with sign-off's parasitic model, and a check of the antennas across the partition
edges. Its figures were recorded in runs P14 and T10 and confirmed from clean checkouts in runs R2 and R3.

Release 1.0 stays buildable from its commit: runs P13 and T9 signed off commit e633d0f, a fresh clone of b449d99
rebuilt both levels with the same figures and passed `signoff run --release` (run R1), and 92e2b44 holds its
records. The top's mutant verdict in release 1.0 holds only where sign-off's proofs finish within their time-out. A
fresh clone of 92e2b44, built with `make signoff THREADS=8` on another machine of the same kind, reproduced every
layout figure and passed `column_partition`, but failed `pyrenees_tcon` on mutants with 25 of 30 (bar 85%). The
proof that mutant 9 changes nothing (480 is 15 x 32, so the row compare reads bits 9 to 5 alone) did not finish
under the load of the parallel run, and an undecided mutant counts as a survivor. With the machine to itself,
`signoff run --release` proved it and passed in the same clone. Release 1.0 had no mutant to spare. Release 1.1
gives every proof of the top four times its time-out (`patience`), and mutant 9 is proved in T10 and R2. Three
further attempts at the other survivors caught none (the specification's Verification section), so the top
still catches 26 of 30 with one to spare.

The RTL is frozen at commit 3ca8576, which set `ANALOG_ROWS` to 2 for design review L4. A later RTL change names,
in its commit, the report, review finding or failing test that calls for it. The die outline set at this freeze
is 6,400 x 1,642 um (10,508,800 um2, 54% utilization of every level's cells and macros over the full width), a
goal of the locked limits, and the layout has it.

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`). Runs P13 and T9 are release 1.0 (`signoff run
--record` on commit e633d0f), runs P14 and T10 are release 1.1, and run M1 is release 1.2's top, on P14's
partition; the own checks ran on the same layouts.

| target | limit | release 1.0 (P13, T9) | release 1.1 (P14, T10) | release 1.2 (P14, M1) |
|---|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV | slack >= 0 at 10 ns | partition +1.734 ns, top +2.512 ns | partition +1.624 ns, top +2.382 ns | partition +1.624 ns (1.1's), top +2.382 ns |
| hold, slow, typical and fast corners, both modes | slack >= 0; 1.1 keeps +0.05 ns (goal) | partition +0.004 ns, top +0.086 ns | partition +0.082 ns, top +0.091 ns | partition +0.082 ns, top +0.091 ns |
| row writes per 1,736-cycle line time (120 Hz host) | at least 4 | 4.00 | 4.00 | 4.00 |
| slot command to first column beat | at most 6 cycles | 5 in every partition, every kind | 5 | 5 |
| receiver capture at both corners | view's 0.6 to 2.0 ns | met (slack check) | met (slack check) | met (slack check) |
| static IR drop, partition and top | 1% and 2% | 0.054% and 0.050% | 0.031% and 0.068% | 0.031% and 0.068% |
| VDDA and VSSA drop, current density | 2%, technology LEF | 0.084% together, 4% of the DC limit | 0.084% together, 4% of the DC limit | 0.084% together, 4% of the DC limit |
| receiver keep-out, no signal over it | nothing inside | none | none | none |
| TopMetal2 lines over 5 um wide | 5 um apart beside 50 um | nearest pair 30 um | nearest pair 30 um | nearest pair 30 um |
| channels between partitions | under 30 um | 20 um | 20 um | 20 um |
| DRC (main and extra rules), LVS | clean | clean at both levels | clean at both levels | clean at both levels |
| antennas across the partition edges, strict reading (own check) | ratio at most 220 | not checked | no marker on 723 nets | no marker on 723 nets |
| synthesized cells, partition and top | 14,000 and 11,000 planned (locked ceiling 21,000 and 16,500) | 6,668 and 5,173 | 6,668 and 5,176 | 6,668 and 5,150 (patched RTL) |
| cells, all levels (requirements' estimate about 69,000) | no figure to reach | 31,845 (specification, sizing) | 31,848 synthesized | 31,822 synthesized |
| spare cells, partition and top | 1 to 2% of the cells | none | 90 and 90 (1.3% and 1.7%), with 36 tie cells each | 90 in each partition; 87 left at the top, 3 taken up |
| utilization, all levels over the top's core | 54% at RTL freeze | 54.4% (fill not counted) | 54.8% (fill not counted) | 54.8% (fill not counted) |
| die area | 10,508,800 um2 (locked goal) | 10,508,800 um2 | 10,508,800 um2 | 10,508,800 um2 |
| flat timing across both levels, both modes, slow and fast | setup >= 0; 1.1 hold >= +0.05 ns | setup +1.734 ns, hold +0.004 ns | setup +1.623 ns, hold +0.082 ns | setup +1.623 ns, hold +0.082 ns |
| flow's 6_final slacks against sign-off's, slow and fast | within 20 ps (release 1.1) | 50 ps on the worst hold | both modes at both levels: 15 of 16 figures within 3 ps, the top's slow hold 14 ps (H2, R3) | the top's 8_metal_eco figures: 7 of 8 within 3 ps, the slow hold 14 ps |
| scan shift, 0011 through every chain | all chains | 11 chains (8 of 1,680 cells, 624, 391, 207) | the same; 18 spare flops a level left out and named | the same on the layout after the ECO |
| control outputs known after each reset (four states) | none unknown | none in 14,762 cycles | none in 14,762 cycles | none in 14,762 cycles (patched RTL) |
| line and branch coverage, main bench alone | 90% | partition 100%, 100%; top 98.5%, 95.2% | the same | partition 100%, 100%; top 98.8%, 95.6% |
| mutants caught, main bench alone | 85% of 30, 70% of 20 in control | partition 96.7%, 95%; top 86.7%, 95% | the same, mutant 9 proved | 26 of 30 and 19 of 20 at the top, the same survivors |
| power over the workload's measured frame, typical corner | none | partition 2.69 mW, top with partitions 16.96 mW | 3.06 mW and 19.06 mW | 3.06 mW and 19.06 mW |
| metal-only change of release 1.2 (frozen check, goals) | no cell added, removed, moved or resized; base layers and Via3 up unchanged | — | — | none; 12 nets rerouted, 5 masks changed (Metal1, Via1, Metal2, Via2, Metal3) |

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
| `make ci` | the test command: sign-off on the sources (lock, design, bench, coverage, mutants), the partition flow through placement with its checks, the equivalence proof, early sign-off of both levels, the floorplan and scan check |
| `tests/run_bench.sh` | every testbench run in Verilator |
| `make partition` | the partition from synthesis to GDS and its views for the top |
| `make top-gds` | the top from synthesis to GDS |
| `make signoff` | both levels of release 1.1 from a clean checkout to GDS through the ECO stage, then release 1.2's patched sources, synthesis and metal-only ECO; `signoff run` on the partition, the 1.1 top and the 1.2 top, each release's own checks, then each release's hand-off |
| `make top-metal-eco` | release 1.2 alone from release 1.1's built top: the patched RTL's synthesis and the metal-only ECO into `build/pyrenees_tcon_1p2` (`make eco-sources` makes the patched copy of the RTL and bench) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both levels, the receiver's views, the north pin table and the spare cell table (after `make signoff`, whose parasitics it hands over); `RELEASE=1p2` writes release 1.2's into `build/handoff_1p2` |
| `make reset-trees` | insertion delay, depth, recovery and removal of the reset and scan enable trees on sign-off's parasitics (`make reset-trees-top RELEASE=1p2` for release 1.2's top) |
| `make checks` | the project's own checks on what is built; `RELEASE=1p2` runs the top's checks on release 1.2 |
| `make doc-images` | the pictures in `doc/images` from the final layouts |

The documents are `doc/specification.rst` (the plan, with its floorplan and clocking), `doc/interface.rst`
(ports and registers), `doc/design_review.rst`, `doc/integration.rst` (hand-off, budgets, pins and power
hook-up), `doc/north_pins.csv` (the north pin order, written by `flow/handoff/north_pins.py`),
`doc/spare_cells.csv` (every spare cell, written by `flow/handoff/spare_cells.py`), `doc/spare_cells_1p2.csv` (the
same after release 1.2's ECO, with the cells taken up marked, written by `make doc-spare-cells RELEASE=1p2`) and
`doc/release_notes.rst`. The RTL and bench changes of release 1.2 are the patches in `eco/`.

## Releases

| release | commit built | sign-off | clean checkout and release runs |
|---|---|---|---|
| 1.0 | e633d0f (records 92e2b44) | P13 and T9, SIGNOFF PASS | R1: fresh clone of b449d99, `make signoff THREADS=8`, `signoff run --release` PASS at both levels |
| 1.1 | ed46c32 (layouts and hand-off as built from 1fad80b) | P14 and T10 recorded on the candidate | R2: fresh clone of 1fad80b, `make signoff THREADS=8` SIGNOFF PASS at both levels (record 19 of 19 each, 14 own checks, hand-off read back within 1.4 ps), `signoff run --release` PASS at both levels with nothing open; R3: fresh clone of ed46c32, the same, with the flow's final figures within 20 ps of sign-off's |
| 1.2 | 0d95094 (records after it) | M1 recorded on the candidate: SIGNOFF PASS of the top after the ECO, the partition of P14 | R4: fresh clone of 0d95094, `make signoff THREADS=8` (104 min) SIGNOFF PASS at the partition, the 1.1 top and the 1.2 top (record 19 of 19 each), own checks 15 of release 1.1 and 10 of release 1.2, both hand-offs read back, `signoff run --release` on the 1.2 top PASS with nothing open |

Release 1.2 meets every target of section Targets and results, and so does release 1.1. Release 1.2 changes no
cell and no mask below Metal1 or above Metal3 of release 1.1's top, which sign-off's frozen check proves, and its
clean run R4 gave the figures of M1. Commit ed46c32 changes only the flow's final extraction and figures against
1fad80b, and run R3 gave the same sign-off figures and hand-off files as R2. Nothing stands in `signoff/pending`.
