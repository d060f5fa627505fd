source /opt/signoff/sdc.tcl

# clk_core at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode: chains shift, and the reset synchronizer passes the port through
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# reset port held inactive, so that shifting never clears a chain
set_case_analysis 1 [get_ports rst_core_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# Edges are kept sharp, so that no net is left to a small driver over a long wire, which switching neighbours
# would slow and move the most.
set_max_transition 0.75 [current_design]

# budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk_core]

# scan chains
# The top brings the chains from its east edge, up to 6 mm away, and takes half of the shift period.
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports
# They keep their functional budgets, which the shift period covers easily.
set broadcast [get_ports {pix_* slot_valid slot_kind* slot_row* partition_index*}]
set_input_delay {*}$outside -max 6.5 $broadcast
set_input_delay {*}$outside -min 0.0 $broadcast
set_output_delay {*}$outside -max 4.0 [get_ports col_*]
set_output_delay {*}$outside -min 0.0 [get_ports col_*]
set_output_delay {*}$outside -max 6.5 [get_ports {entry_overrun slot_miss}]
set_output_delay {*}$outside -min 0.0 [get_ports {entry_overrun slot_miss}]
