include = "signoff/pyrenees_tcon.common.toml"
design = "build/pyrenees_tcon_1p2/src/designs/pyrenees_tcon.json"

# release 1.2: release 1.1's routed top with a functional change made on the metal and via layers alone
[files]
synth = "build/pyrenees_tcon_1p2/results/1_2_yosys.v"
def = "build/pyrenees_tcon_1p2/results/8_metal_eco.def"
gds = "build/pyrenees_tcon_1p2/results/8_metal_eco.gds"

[frozen]
start = "build/pyrenees_tcon/results/7_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Via3"]
reason = "the change is made on Metal1 to Metal3 and Via1 and Via2 alone, so that the base layers and every other mask of release 1.1 are used again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# faults planted for the top's own checks on this release (make check-NAME RELEASE=1p2, signoff/signoff.mk)
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/checks_damage.py scan build/pyrenees_tcon_1p2/results/8_metal_eco.v"
command = "make --no-print-directory check-scan-top RELEASE=1p2"
says = "scan_shift: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.v", "build/column_partition/results/7_eco.v"]

[[fault]]
name = "row_strobe_without_reset"
build = "python3 tests/cases/checks_damage.py strobereset build/pyrenees_tcon_1p2/src/rtl/top/row_scheduler.sv"
command = "make --no-print-directory check-reset-outputs RELEASE=1p2"
says = "reset_outputs: FAIL"

[[fault]]
name = "resistance_thousandfold"
build = "python3 tests/cases/checks_damage.py resistance build/pyrenees_tcon_1p2/results/8_metal_eco.spef build/signoff/pyrenees_tcon_1p2/parasitics/*.spef"
command = "make --no-print-directory check-flat-timing RELEASE=1p2"
says = "flat_timing: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.v", "build/pyrenees_tcon_1p2/results/8_metal_eco.def", "build/pyrenees_tcon_1p2/results/8_metal_eco.spef", "build/column_partition/results/7_eco.v", "build/column_partition/results/7_eco.def", "build/column_partition/results/7_eco.spef"]

[[fault]]
name = "instance_without_lef"
build = "python3 tests/cases/checks_damage.py master build/pyrenees_tcon_1p2/results/8_metal_eco.def"
command = "make --no-print-directory check-utilization-top RELEASE=1p2"
says = "utilization: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def", "build/column_partition/results/7_eco.def"]

[[fault]]
name = "parasitics_missing"
build = "python3 tests/cases/checks_damage.py remove build/pyrenees_tcon_1p2/results/8_metal_eco.spef build/signoff/pyrenees_tcon_1p2/parasitics/*.spef"
command = "make --no-print-directory check-clock-tree-top RELEASE=1p2"
says = "clock_tree: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def", "build/pyrenees_tcon_1p2/results/8_metal_eco.spef"]

[[fault]]
name = "clock_slew_limit"
build = "python3 tests/cases/checks_damage.py slewlimit constraints/pyrenees_tcon.func.sdc"
command = "make --no-print-directory check-clock-slew-top RELEASE=1p2"
says = "clock_slew: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def", "build/pyrenees_tcon_1p2/results/8_metal_eco.spef"]

[[fault]]
name = "vdda_wire_narrowed"
build = "python3 tests/cases/checks_damage.py analog build/pyrenees_tcon_1p2/results/8_metal_eco.def"
command = "make --no-print-directory check-analog-supply RELEASE=1p2"
says = "analog_supply: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def"]

[[fault]]
name = "cell_in_phy_keepout"
build = "python3 tests/cases/checks_damage.py keepout build/pyrenees_tcon_1p2/results/8_metal_eco.def"
command = "make --no-print-directory check-phy-keepout RELEASE=1p2"
says = "phy_keepout: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def"]

[[fault]]
name = "north_pins_swapped"
build = "python3 tests/cases/checks_damage.py northpins build/pyrenees_tcon_1p2/results/8_metal_eco.def"
command = "make --no-print-directory handoff-north-pins RELEASE=1p2"
says = "north_pins: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def"]

[[fault]]
name = "topmetal2_strap_too_close"
build = "python3 tests/cases/checks_damage.py topmetal2 build/pyrenees_tcon_1p2/results/8_metal_eco.def"
command = "make --no-print-directory check-topmetal2-spacing RELEASE=1p2"
says = "topmetal2_spacing: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.def"]

[[fault]]
name = "edge_diode_removed"
build = "python3 tests/cases/edge_diode_damage.py build/pyrenees_tcon_1p2/results/8_metal_eco.gds build/pyrenees_tcon_1p2/results/8_metal_eco.def"
command = "make --no-print-directory check-antenna-edge RELEASE=1p2"
says = "antenna_edge: FAIL"
needs = ["build/pyrenees_tcon_1p2/results/8_metal_eco.gds", "build/pyrenees_tcon_1p2/results/8_metal_eco.def", "build/column_partition/results/7_eco.def"]

# north pin order and spare cells of this release, made from its final DEF by make signoff-tables RELEASE=1p2
# The ECO keeps every pin, so the committed pin table stands for both releases.
[[rebuilt]]
committed = "doc/north_pins.csv"
built = "build/handoff_1p2/north_pins.csv"

[[rebuilt]]
committed = "doc/spare_cells_1p2.csv"
built = "build/handoff_1p2/spare_cells.csv"

# receiver views, written by flow/top/write_phy_views.tcl from the requirements' figures
[[rebuilt]]
committed = "views/dphy_rx.lef"
built = "build/handoff_1p2/rebuilt/dphy_rx.lef"

[[rebuilt]]
committed = "views/dphy_rx_slow_1p08V_125C.lib"
built = "build/handoff_1p2/rebuilt/dphy_rx_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/dphy_rx_typ_1p20V_25C.lib"
built = "build/handoff_1p2/rebuilt/dphy_rx_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/dphy_rx_fast_1p32V_m40C.lib"
built = "build/handoff_1p2/rebuilt/dphy_rx_fast_1p32V_m40C.lib"

# the truncated fix undone alone in the patched copy, with the revision kept, caught by the new link stimulus
[[fault]]
name = "truncated_without_in_line"
patch = "tests/cases/eco_truncated_any_packet.patch"
fails = "bench:run/test=link_errors"
