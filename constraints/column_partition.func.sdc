source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: the reset synchronizer drives the resets, not its bypass
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Edges are kept sharp, so that no net is left to a small driver over a long wire, which switching neighbours
# would slow and move the most.
set_max_transition 0.75 [current_design]

# budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk_core]

# broadcast and slot commands
# The top's broadcast and slot registers sit up to 4.8 mm away and spend up to 6.5 ns of the period on the
# crossing, so the partition keeps 3.5 ns less uncertainty for its pin registers.
set broadcast [get_ports {pix_* slot_valid slot_kind* slot_row* partition_index*}]
set_input_delay {*}$outside -max 6.5 $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast

# column bus
# The driver strip needs 3.5 ns at the top's pins, and the top adds its port buffer and a wire of at most
# 20 um above the partition, 0.5 ns at the slow corner.
set column_bus [get_ports col_*]
set_output_delay {*}$outside -max 4.0 $column_bus
set_output_delay {*}$outside -min 0.0 $column_bus

# status pulses
# These cross to the top's sticky status registers, as far away as the broadcast registers.
set status [get_ports {entry_overrun slot_miss}]
set_output_delay {*}$outside -max 6.5 $status
set_output_delay {*}$outside -min 0.0 $status

# scan
# scan_en is left free here, so that the shift paths get their hold repaired. The top brings it from its
# east edge over up to 6 mm of buffered wire in 4.0 ns, and the rest of the period is the partition's tree
# to every scan cell.
set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max 6.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# reset
# rst_core_n is asynchronous and reaches only the local reset synchronizer, so it gets a bound on its wire
# and no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
