include = "signoff/column_partition.limits.toml"
design = "designs/column_partition.json"

# power over the frame whose figures the workload run measures
[power]
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"

[files]
synth = "build/column_partition/results/1_2_yosys.v"
def = "build/column_partition/results/7_eco.def"
gds = "build/column_partition/results/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/column_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/column_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "dphy_rx"
lef = "views/dphy_rx.lef"
lib = { slow = "views/dphy_rx_slow_1p08V_125C.lib", typical = "views/dphy_rx_typ_1p20V_25C.lib", fast = "views/dphy_rx_fast_1p32V_m40C.lib" }
model = ["model/dphy_rx_model.sv"]

[[extra_bench]]
top = "column_partition_tb"
files = ["tests/column_partition_tb.sv"]
plusargs = ["+test=entries", "+test=banks", "+test=reset"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the partition's own reset synchronizer"

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 6.5]

[[timing.port]]
name = "slot_*"
input_ns = [0.0, 6.5]

[[timing.port]]
name = "partition_index*"
input_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "col_*"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "entry_overrun"
output_ns = [0.0, 6.5]

[[timing.port]]
name = "slot_miss"
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[fault]]
name = "bank_unturned"
build = "sed -i '/g_bank..1...u_sram.u_macro RM_/s/ FW / N /' build/column_partition/results/3_place.def"
command = "make -o build/column_partition/stamps/place.done check-floorplan"
says = "is N, wanted FW"
needs = ["build/column_partition/results/3_place.def"]

[[fault]]
name = "bank_outside_core"
build = "sed -i '/g_bank..1...u_sram.u_macro RM_/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 0 0 )/' build/column_partition/results/3_place.def"
command = "make ci-flow-check"
says = "reaches outside the core"
needs = ["build/column_partition/results/3_place.def"]

[[fault]]
name = "constraint_on_no_port"
build = "echo 'set_false_path -to [get_ports no_such_port]' >> constraints/column_partition.func.sdc"
command = "make ci-flow-check"
says = "port 'no_such_port' not found"
needs = ["build/column_partition/results/3_place.def"]

[[fault]]
name = "latch_on_every_beat"
build = '''sed -i "s/col_latch <= stage_valid && stage_index == '0;/col_latch <= stage_valid;/" rtl/partition/beat_sequencer.sv'''
command = "make partition-equivalence"
says = "differs from the RTL"
needs = ["build/column_partition/results/3_place.odb"]

# faults planted for the project's own checks (make check-NAME, signoff/signoff.mk)
[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/checks_damage.py scan build/column_partition/results/7_eco.v"
command = "make --no-print-directory check-scan-partition"
says = "scan_shift: FAIL"
needs = ["build/column_partition/results/7_eco.v"]

[[fault]]
name = "spare_register_on_no_chain"
build = "python3 tests/cases/checks_damage.py spareflop build/column_partition/results/7_eco.v"
command = "make --no-print-directory check-scan-partition"
says = "registers without scan that are not spares"
needs = ["build/column_partition/results/7_eco.v"]

[[fault]]
name = "instance_without_lef"
build = "python3 tests/cases/checks_damage.py master build/column_partition/results/7_eco.def"
command = "make --no-print-directory check-utilization-partition"
says = "utilization: FAIL"
needs = ["build/column_partition/results/7_eco.def"]

[[fault]]
name = "parasitics_missing"
build = "python3 tests/cases/checks_damage.py remove build/column_partition/results/7_eco.spef build/signoff/column_partition/parasitics/*.spef"
command = "make --no-print-directory check-clock-tree-partition"
says = "clock_tree: FAIL"
needs = ["build/column_partition/results/7_eco.def", "build/column_partition/results/7_eco.spef"]

[[fault]]
name = "clock_slew_limit"
build = "python3 tests/cases/checks_damage.py slewlimit constraints/column_partition.func.sdc"
command = "make --no-print-directory check-clock-slew-partition"
says = "clock_slew: FAIL"
needs = ["build/column_partition/results/7_eco.def", "build/column_partition/results/7_eco.spef"]

# A metal-only fix reroutes nets beside the paths that it touches, so the base of an ECO keeps hold margin.
[[goal]]
figure = "hold_slack_ns"
min = 0.05
