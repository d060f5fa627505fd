# Pyrenees-TCON

Pyrenees-TCON is the digital path of a 640 x 480 monochrome micro-OLED viewfinder refreshed at 120 Hz. MIPI DSI
video arrives on a two-lane D-PHY receiver macro. Each 8-bit gray level is mapped through a lookup table to a
3-bit PWM weight and a 7-bit analog code, and a row scheduler locked to the received lines writes four rows in
every line time to the panel's column drivers, over four 128-bit buses from four hardened column partitions
with sixteen frame-buffer SRAMs. The block is built in IHP SG13G2 at 100 MHz.

![Routed top level: four column partitions along the north edge, the receiver macro at the southwest corner](doc/images/pyrenees_tcon.png)

This is release 1.0. Both levels are signed off: `column_partition` and `pyrenees_tcon` each give SIGNOFF PASS
(runs P13 and T9, commit e633d0f), and the project's own checks pass on the same layouts. Nothing stands in
`signoff/pending`. A fresh clone of commit b449d99 rebuilt both levels with `make signoff THREADS=8` with the
same figures, and `signoff run --release` passed at both levels (run R1). The release notes
(`doc/release_notes.rst`) list what the release contains and what it leaves open.

The top's mutant verdict in release 1.0 holds only where sign-off's proofs finish within their time-out. A fresh
clone of 92e2b44, built with `make signoff THREADS=8` on another machine of the same kind, reproduced every
layout figure and passed `column_partition`, but failed `pyrenees_tcon` on mutants with 25 of 30 (bar 85%). The
proof that mutant 9 changes nothing (480 is 15 x 32, so the row compare reads bits 9 to 5 alone) did not finish
under the load of the parallel run, and an undecided mutant counts as a survivor. With the machine to itself,
`signoff run --release` proved it and passed in the same clone. Release 1.0 had no mutant to spare.

The RTL is frozen at commit 3ca8576, which set `ANALOG_ROWS` to 2 for design review L4. A later RTL change names,
in its commit, the report, review finding or failing test that calls for it. The die outline set at this freeze
is 6,400 x 1,642 um (10,508,800 um2, 54% utilization of every level's cells and macros over the full width), and
the layout has it (run T9).

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`). Runs P13 and T9 are `signoff run --record` on
commit e633d0f; the own checks ran on the same layouts.

| target | limit | measured | run |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV | slack >= 0 at 10 ns | partition +1.734 ns, top +2.512 ns | P13, T9 |
| hold, slow, typical and fast corners | slack >= 0 | partition +0.004 ns, top +0.086 ns (fast corner) | P13, T9 |
| row writes per 1,736-cycle line time (120 Hz host) | at least 4 | 4.00 | T9 (workload run) |
| slot command to first column beat | at most 6 cycles | 5 in every partition, every kind | T9 (workload run) |
| receiver capture at both corners | view's 0.6 to 2.0 ns | met at slow, typical and fast (slack check) | T9 |
| static IR drop, partition and top | 1% and 2% | 0.054% and 0.050% | P13, T9 |
| VDDA and VSSA drop, current density | 2%, technology LEF | 0.084% both nets together, 4% of the DC limit | T9 (own check) |
| receiver keep-out, no signal over it | nothing inside | none | T9 (own check) |
| TopMetal2 lines over 5 um wide | 5 um apart beside 50 um | nearest pair 30 um | T9 (own check) |
| channels between partitions | under 30 um | 20 um | T9 |
| DRC (main and extra rules), LVS | clean | clean at both levels | P13, T9 |
| synthesized cells, partition and top | 14,000 and 11,000 planned (locked ceiling 21,000 and 16,500) | 6,668 and 5,173 | P13, T9 |
| cells, all levels (requirements' estimate about 69,000) | no figure to reach | 31,845 (see the specification's sizing) | P13, T9 |
| utilization, all levels over the top's core | 54% at RTL freeze | 54.4% (fill not counted) | T9 (own check) |
| die area | 10,508,800 um2 (goal) | 10,508,800 um2 | T9 |
| flat timing across both levels, both modes, slow and fast | slack >= 0 | setup +1.734 ns, hold +0.004 ns | P13 and T9 (own check) |
| scan shift, 0011 through every chain | all chains | 11 chains at the top (8 of 1,680 cells, 624, 391, 207) | P13 and T9 (own check) |
| control outputs known after each reset (four states) | none unknown | none in 14,762 cycles, five resets | own check, e633d0f |
| line and branch coverage, main bench alone | 90% | partition 100%, 100%; top 98.5%, 95.2% | P13, T9 |
| mutants caught, main bench alone | 85% of 30, 70% of 20 in control | partition 96.7%, 95%; top 86.7%, 95% | P13, T9 |
| power, workload run, typical corner | none | partition 2.67 mW, top with partitions 16.95 mW | P13, T9 |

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
| `make signoff` | both levels from a clean checkout to GDS through the ECO stage, `signoff run` on each, the project's own checks, then the hand-off |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both levels, the receiver's views and the north pin table (after `make signoff`, whose parasitics it hands over) |
| `make checks` | the project's own checks on what is built |
| `make doc-images` | the pictures in `doc/images` from the final layouts |

The documents are `doc/specification.rst` (the plan, with its floorplan and clocking), `doc/interface.rst`
(ports and registers), `doc/design_review.rst`, `doc/integration.rst` (hand-off, budgets, pins and power
hook-up), `doc/north_pins.csv` (the north pin order, written by `flow/handoff/north_pins.py`) and
`doc/release_notes.rst`.
