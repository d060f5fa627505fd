set core_period 10.0
set byte_period 20.0
set apb_period 40.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
# the byte clock starts at the receiver's output pin, ahead of the scan clock mux
create_clock -name clk_byte -period $byte_period [get_pins u_dphy/byte_clk]

foreach {clock period} [list clk_core $core_period clk_byte $byte_period clk_apb $apb_period] {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the receiver's views carry the same figures at every corner, so it takes the wider derate of a typical view
set_timing_derate -early -cell_delay 0.90 [get_cells u_dphy]
set_timing_derate -late -cell_delay 1.10 [get_cells u_dphy]

# mode
# functional mode: the clock mux passes the receiver's byte clock
set_case_analysis 0 [get_ports scan_mode]
# the tester's scan clock is held low outside test
set_case_analysis 0 [get_ports clk_scan]
# scan enable low, except in the flow, which leaves it free so that the shift paths get hold repair
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ports by interface
set clock_ports [get_ports {clk_core clk_apb clk_scan}]
set reset_ports [get_ports {rst_core_n rst_phy_n rst_apb_n}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set column_outputs [get_ports {col0_* col1_* col2_* col3_*}]
set row_outputs [get_ports {row_addr[*] row_kind[*] row_strobe row_line}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $reset_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
set_load 0.010 [all_outputs]
# Edges are kept sharp, so that no net is left to a small driver over a long wire, which switching neighbours
# would slow and move the most.
set_max_transition 0.75 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set byte_outside [at_mean_arrival clk_byte]
set apb_outside [at_mean_arrival clk_apb]

# column and row drivers
set_output_delay {*}$core_outside -max 3.5 $column_outputs
set_output_delay {*}$core_outside -min 0.0 $column_outputs
set_output_delay {*}$core_outside -max 5.0 $row_outputs
set_output_delay {*}$core_outside -min 0.0 $row_outputs

# apb
set_input_delay {*}$apb_outside -max 18.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 18.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan ports, a fifth of their chain clock's period
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$byte_outside -max [expr {0.2 * $byte_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$byte_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$byte_outside -max [expr {0.2 * $byte_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$byte_outside -min 0.0 [get_ports {scan_out[9]}]
set_input_delay {*}$apb_outside -max [expr {0.2 * $apb_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max [expr {0.2 * $apb_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}

# resets
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_byte 0.0 [get_ports rst_phy_n]
set_input_delay -clock clk_apb 0.0 [get_ports rst_apb_n]
# the reset ports assert asynchronously and are released through a synchronizer in each domain that they reach,
# so they are bound by the core period, the fastest of those domains
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# resets, no hold check
set_false_path -hold -from $reset_ports

# clock domain crossings
# byte and core meet in the pixel fifo (gray pointers) and in synchronizers, bound by the core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_byte] -to [get_clocks clk_core]
# byte to core, no hold check
set_false_path -hold -from [get_clocks clk_byte] -to [get_clocks clk_core]
# core to byte, the fifo's read pointer and the reset and config synchronizers, bound by the core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_byte]
# core to byte, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_byte]
# apb writes cross by request and acknowledge with their data held until the acknowledge, bound by the core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# apb to core, no hold check
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# core to apb, acknowledges, read data and status through synchronizers, bound by the core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# core to apb, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
