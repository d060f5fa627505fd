kind = "block"
kit = "ihp-sg13g2"
cells = 11000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_byte"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "col*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "row_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[goal]]
figure = "bench_row_writes_per_line"
min = 4

[[goal]]
figure = "bench_slot_to_beat_cycles"
max = 6

# outline at RTL freeze: 6,400 um wide, 54% utilization of every level's cells and macros
[[goal]]
figure = "die_area_um2"
min = 10508800
max = 10508800
