include = "signoff/pyrenees_tcon.common.toml"
design = "designs/pyrenees_tcon.json"

[files]
synth = "build/pyrenees_tcon/results/1_2_yosys.v"
def = "build/pyrenees_tcon/results/7_eco.def"
gds = "build/pyrenees_tcon/results/7_eco.gds"

# faults planted for the project's own checks (make check-NAME, signoff/signoff.mk)
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/checks_damage.py scan build/pyrenees_tcon/results/7_eco.v"
command = "make --no-print-directory check-scan-top"
says = "scan_shift: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.v", "build/column_partition/results/7_eco.v"]

[[fault]]
name = "row_strobe_without_reset"
patch = "tests/cases/checks_strobe_without_reset.patch"
command = "make --no-print-directory check-reset-outputs"
says = "reset_outputs: FAIL"

# the request bundle cleared by the APB side's link reset again, caught by the reset-domain check
[[fault]]
name = "request_bundle_reset"
patch = "tests/cases/reset_domains_bundle_reset.patch"
command = "make --no-print-directory check-reset-domains"
says = "reset_domains: FAIL"

[[fault]]
name = "comparator_limit_moved"
patch = "tests/cases/comparator_limit_moved.patch"
command = "make --no-print-directory check-comparator-mutant"
says = "comparator_mutant: FAIL the mutant's netlist differs from the design's RTL"

[[fault]]
name = "resistance_thousandfold"
build = "python3 tests/cases/checks_damage.py resistance build/pyrenees_tcon/results/7_eco.spef build/signoff/pyrenees_tcon/parasitics/*.spef"
command = "make --no-print-directory check-flat-timing"
says = "flat_timing: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.v", "build/pyrenees_tcon/results/7_eco.def", "build/pyrenees_tcon/results/7_eco.spef", "build/column_partition/results/7_eco.v", "build/column_partition/results/7_eco.def", "build/column_partition/results/7_eco.spef"]

[[fault]]
name = "instance_without_lef"
build = "python3 tests/cases/checks_damage.py master build/pyrenees_tcon/results/7_eco.def"
command = "make --no-print-directory check-utilization-top"
says = "utilization: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def", "build/column_partition/results/7_eco.def"]

[[fault]]
name = "parasitics_missing"
build = "python3 tests/cases/checks_damage.py remove build/pyrenees_tcon/results/7_eco.spef build/signoff/pyrenees_tcon/parasitics/*.spef"
command = "make --no-print-directory check-clock-tree-top"
says = "clock_tree: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def", "build/pyrenees_tcon/results/7_eco.spef"]

[[fault]]
name = "clock_slew_limit"
build = "python3 tests/cases/checks_damage.py slewlimit constraints/pyrenees_tcon.func.sdc"
command = "make --no-print-directory check-clock-slew-top"
says = "clock_slew: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def", "build/pyrenees_tcon/results/7_eco.spef"]

[[fault]]
name = "vdda_wire_narrowed"
build = "python3 tests/cases/checks_damage.py analog build/pyrenees_tcon/results/7_eco.def"
command = "make --no-print-directory check-analog-supply"
says = "analog_supply: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def"]

[[fault]]
name = "cell_in_phy_keepout"
build = "python3 tests/cases/checks_damage.py keepout build/pyrenees_tcon/results/7_eco.def"
command = "make --no-print-directory check-phy-keepout"
says = "phy_keepout: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def"]

[[fault]]
name = "north_pins_swapped"
build = "python3 tests/cases/checks_damage.py northpins build/pyrenees_tcon/results/7_eco.def"
command = "make --no-print-directory handoff-north-pins"
says = "north_pins: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def"]

[[fault]]
name = "topmetal2_strap_too_close"
build = "python3 tests/cases/checks_damage.py topmetal2 build/pyrenees_tcon/results/7_eco.def"
command = "make --no-print-directory check-topmetal2-spacing"
says = "topmetal2_spacing: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.def", "build/column_partition/results/7_eco.def"]

# crosstalk glitch: the reset net with the highest clean peak has its coupling raised tenfold. The damage script
# takes it from the clean run's flat figures among the clock/reset nets that reach a RESET_B pin, and damages the
# files of the level that holds it (a partition net in every copy). The reset trees' own nets, routed at twice
# the spacing, stay under the bar even with tenfold coupling, so the net chosen is a tie net that holds spare
# flops' resets. The check's verdict on the clean copy is ignored.
[[fault]]
name = "reset_net_coupling_tenfold"
build = "make --no-print-directory check-crosstalk-glitch > /dev/null || true; python3 tests/cases/crosstalk_glitch_damage.py figures=build/checks/crosstalk_glitch/pyrenees_tcon/glitch_func.csv build/pyrenees_tcon/results/7_eco.spef build/signoff/pyrenees_tcon/parasitics/*.spef block:build/column_partition/results/7_eco.spef block:build/signoff/column_partition/parasitics/*.spef"
command = "make --no-print-directory check-crosstalk-glitch"
says = "crosstalk_glitch: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.v", "build/pyrenees_tcon/results/7_eco.def", "build/pyrenees_tcon/results/7_eco.spef", "build/signoff/pyrenees_tcon/parasitics/fast_1p32V_m40C.spef", "build/signoff/pyrenees_tcon/parasitics/slow_1p08V_125C.spef", "build/signoff/pyrenees_tcon/parasitics/typ_1p20V_25C.spef", "build/column_partition/results/7_eco.v", "build/column_partition/results/7_eco.def", "build/column_partition/results/7_eco.spef", "build/signoff/column_partition/parasitics/fast_1p32V_m40C.spef", "build/signoff/column_partition/parasitics/slow_1p08V_125C.spef", "build/signoff/column_partition/parasitics/typ_1p20V_25C.spef"]

# north pin order for the driver strip, made from the final DEF by make handoff-north-pins
[[rebuilt]]
committed = "doc/north_pins.csv"
built = "build/handoff/north_pins.csv"

# spare cells of both levels, listed from the final DEFs by make handoff-spare-cells
[[rebuilt]]
committed = "doc/spare_cells.csv"
built = "build/handoff/spare_cells.csv"

# receiver views, written by flow/top/write_phy_views.tcl from the requirements' figures (make handoff-phy-views)
[[rebuilt]]
committed = "views/dphy_rx.lef"
built = "build/handoff/rebuilt/dphy_rx.lef"

[[rebuilt]]
committed = "views/dphy_rx_slow_1p08V_125C.lib"
built = "build/handoff/rebuilt/dphy_rx_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/dphy_rx_typ_1p20V_25C.lib"
built = "build/handoff/rebuilt/dphy_rx_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/dphy_rx_fast_1p32V_m40C.lib"
built = "build/handoff/rebuilt/dphy_rx_fast_1p32V_m40C.lib"

# antenna ratios across the partitions' edges, with the edge diodes taken out of the GDS
[[fault]]
name = "edge_diode_removed"
build = "python3 tests/cases/edge_diode_damage.py build/pyrenees_tcon/results/7_eco.gds build/pyrenees_tcon/results/7_eco.def"
command = "make --no-print-directory check-antenna-edge"
says = "antenna_edge: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.gds", "build/pyrenees_tcon/results/7_eco.def", "build/column_partition/results/7_eco.def"]


# coupled timing, with the coupling of the worst coupled setup path's nets raised by a factor sized to its slack
# The check runs once on the clean copy to find that path, and its verdict there is ignored.
[[fault]]
name = "worst_path_coupling_raised"
build = "make --no-print-directory check-crosstalk-delay > /dev/null || true; python3 tests/cases/crosstalk_damage.py build/checks/crosstalk_delay/pyrenees_tcon/summary.json build/pyrenees_tcon/results/7_eco.spef build/signoff/pyrenees_tcon/parasitics/*.spef build/column_partition/results/7_eco.spef build/signoff/column_partition/parasitics/*.spef"
command = "make --no-print-directory check-crosstalk-delay"
says = "crosstalk_delay: FAIL"
needs = ["build/pyrenees_tcon/results/7_eco.v", "build/pyrenees_tcon/results/7_eco.def", "build/pyrenees_tcon/results/7_eco.spef", "build/signoff/pyrenees_tcon/parasitics/slow_1p08V_125C.spef", "build/signoff/pyrenees_tcon/parasitics/typ_1p20V_25C.spef", "build/signoff/pyrenees_tcon/parasitics/fast_1p32V_m40C.spef", "build/column_partition/results/7_eco.v", "build/column_partition/results/7_eco.def", "build/column_partition/results/7_eco.spef", "build/signoff/column_partition/parasitics/slow_1p08V_125C.spef", "build/signoff/column_partition/parasitics/typ_1p20V_25C.spef", "build/signoff/column_partition/parasitics/fast_1p32V_m40C.spef"]

# the truncated event taken from any cut packet again, with the revision kept, caught by the link stimulus
[[fault]]
name = "truncated_without_in_line"
patch = "tests/cases/truncated_without_in_line.patch"
fails = "bench:run/test=link_errors"

# every cut long packet with a word count of 640 padded on the byte side again, caught by the link stimulus
[[fault]]
name = "cut_packets_padded"
patch = "tests/cases/cut_packets_padded.patch"
fails = "bench:run/test=link_errors"

# the read side's PHY-reset padding judged by the word count alone, caught by the PHY reset stimulus
[[fault]]
name = "phy_reset_padding_by_length"
patch = "tests/cases/phy_reset_padding_by_length.patch"
fails = "bench:run/test=phy_reset"

# the core's line acceptance judged by its live DSI_CONFIG, caught by the DSI_CONFIG write swept across a header
[[fault]]
name = "line_accept_by_live_config"
patch = "tests/cases/line_accept_by_live_config.patch"
fails = "bench:run/test=reset_sweep"

# the lanes' trail bytes passed to the packet layer again, caught by the trail cases of the link stimulus
[[fault]]
name = "trail_bytes_passed"
patch = "tests/cases/trail_bytes_passed.patch"
fails = "bench:run/test=link_errors"

# a line time allowed to begin in the cycle after a pixel line's first pixel, caught by the overtaking cases
[[fault]]
name = "line_start_before_first_pixel"
patch = "tests/cases/line_start_before_first_pixel.patch"
fails = "bench:run/test=porch"

# the short data types 0x?F taken as long packets, caught by the data-type cases of the link stimulus
[[fault]]
name = "header_long_type_xf"
patch = "tests/cases/header_long_type_xf.patch"
fails = "bench:run/test=link_errors"
