# Pyrenees-TCON

Pyrenees-TCON is the digital path of a 640 x 480 monochrome micro-OLED viewfinder refreshed at 120 Hz. MIPI DSI
video arrives on a two-lane D-PHY receiver macro. Each 8-bit gray level is mapped through a lookup table to a
3-bit PWM weight and a 7-bit analog code, and a row scheduler locked to the received lines writes four rows in
every line time to the panel's column drivers, over four 128-bit buses from four hardened column partitions
with sixteen frame-buffer SRAMs. The block is built in IHP SG13G2 at 100 MHz.

![Routed top level: four column partitions along the north edge, the receiver macro at the southwest corner](doc/images/pyrenees_tcon.png)

The design is **not signed off**. The column partition is signed off (SIGNOFF PASS, run P12). The top's sign-off
is open on one item, its mutants (SIGNOFF OPEN, run T8: 30 checks pass, DRC and LVS among them), which stands in
`signoff/pending` with its figures and survivors.

The RTL is frozen at commit 6f742b0. A later RTL change names, in its commit, the report, review finding or
failing test that calls for it. The die outline set at the freeze is 6,400 x 1,741 um (11,142,400 um2, 54%
utilization of every level's cells and macros over the full width), and the layout has it (runs T7 and T8).

## Targets and results

Each figure names the run that made it (see `runs/runs.rst`) and the commit of that run's sources.

| target | limit | measured | run, commit |
|---|---|---|---|
| clk_core setup, slow corner (1.08 V, 125 C), 5% OCV | slack >= 0 at 10 ns | partition +1.619 ns, top +1.996 ns | P11 2242f32, T8 3304746 |
| hold, slow and fast corners | slack >= 0 | partition +0.044 ns, top +0.078 ns | P11, T8 |
| row writes per 1,736-cycle line time (120 Hz host) | at least 4 | 4.00 | P11 (workload run) |
| slot command to first column beat | at most 6 cycles | 5 in every partition, every kind | P11 (workload run) |
| receiver capture at both corners | view's 0.6 to 2.0 ns | hold +0.25 ns slow, +0.38 ns fast | T8 |
| static IR drop, partition and top | 1% and 2% | 0.031% and 0.068% | P11, T8 |
| VDDA and VSSA drop, current density | 2%, technology LEF | 0.084% both nets together, 0.6 of 15 mA/um | T8 (own check) |
| receiver keep-out, no signal over it | nothing inside | none | T8 (own check) |
| TopMetal2 lines over 5 um wide | 5 um apart beside 50 um | nearest pair 6.41 um | T8 (own check) |
| channels between partitions | under 30 um | 20 um | T8 |
| DRC, LVS | clean | clean at both levels (the top reads the partition as signed off beneath it) | P12, T8 |
| cells (estimate) | about 69,000 | 40,602 at first synthesis | S1 |
| synthesized cells, partition and top | 28,000 and 26,000 at most | 8,875 and 5,188 | P11, T8 |
| utilization, all levels over the top's core | 54% at RTL freeze | 54.5% (fill not counted) | T8 (own check) |
| flat timing across both levels, both modes, slow and fast | slack >= 0 | setup +1.618 ns, hold +0.044 ns | P11 and T8 (own check) |
| scan shift, 0011 through every chain | all chains | 11 chains at the top (8 of 2,246 cells, 624, 391, 207) | P11 and T8 (own check) |
| control outputs known after each reset (four states) | none unknown | none in 14,762 cycles, five resets | own check, 884200a |
| line and branch coverage | 90% | partition 100%, 100%; top 98.5%, 95.0% | P12, T8 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 96.7%, 95% (with its own bench); top 80% (open), 90% | P12, T8 |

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
| `make ci` | the test command: sign-off on the sources (lock, design, bench, mutants), the partition flow through placement with its checks, the equivalence proof, early sign-off of both levels, the floorplan and scan check |
| `tests/run_bench.sh` | every testbench run in Verilator |
| `make partition` | the partition from synthesis to GDS and its views for the top |
| `make top-gds` | the top from synthesis to GDS |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make checks` | the project's own checks on what is built |
| `make doc-images` | the pictures in `doc/images` from the final layouts |

The documents are `doc/specification.rst` (the plan, with its floorplan and clocking), `doc/interface.rst`
(ports and registers), `doc/design_review.rst` and `doc/integration.rst`.
