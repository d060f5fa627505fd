set shift_period 40.0

# clocks
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_apb -period $shift_period [get_ports clk_apb]
create_clock -name clk_scan -period $shift_period [get_ports clk_scan]
# the receiver's outputs and checks refer to its byte clock pin
create_clock -name clk_byte -period $shift_period [get_pins u_dphy/byte_clk]
# the byte domain takes the scan clock through the mux; a clock on the mux output keeps the receiver's clock,
# which the mux blocks, from being counted at the byte domain's registers as well
create_generated_clock -name clk_scan_byte -source [get_ports clk_scan] -combinational [get_pins {u_byte_clock_mux.u_cell/X}]

foreach clock {clk_core clk_apb clk_scan clk_byte clk_scan_byte} {
    set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the receiver's views carry the same figures at every corner, so it takes the wider derate of a typical view
set_timing_derate -early -cell_delay 0.90 [get_cells u_dphy]
set_timing_derate -late -cell_delay 1.10 [get_cells u_dphy]

# mode
# test mode: the clock mux passes the scan clock, reset synchronizers pass their ports and the receiver's
# controls are held
set_case_analysis 1 [get_ports scan_mode]
# scan enable held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# resets held inactive, so that shifting never clears a chain
set_case_analysis 1 [get_ports {rst_core_n rst_phy_n rst_apb_n}]

# ports by interface
set clock_ports [get_ports {clk_core clk_apb clk_scan}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set column_outputs [get_ports {col0_* col1_* col2_* col3_*}]
set row_outputs [get_ports {row_addr[*] row_kind[*] row_strobe row_line}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_phy_n rst_apb_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
set_load 0.010 [all_outputs]
# Edges are kept sharp, so that no net is left to a small driver over a long wire, which switching neighbours
# would slow and move the most.
set_max_transition 0.75 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set scan_outside [at_mean_arrival clk_scan_byte]
set apb_outside [at_mean_arrival clk_apb]

# scan chains, a fifth of the shift period
set scan_budget [expr {0.2 * $shift_period}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[9]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[9]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[9]}]
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[10]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[10]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[10]}]

# functional ports toggle while shifting and keep their functional budgets
set_output_delay {*}$core_outside -max 3.5 $column_outputs
set_output_delay {*}$core_outside -min 0.0 $column_outputs
set_output_delay {*}$core_outside -max 5.0 $row_outputs
set_output_delay {*}$core_outside -min 0.0 $row_outputs
set_input_delay {*}$apb_outside -max 18.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 18.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# clock domain crossings
# every chain stays in one domain, so the tester's clocks meet only on functional paths, bound by the period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_scan_byte] -to [get_clocks clk_core]
# byte domain to core, no hold check
set_false_path -hold -from [get_clocks clk_scan_byte] -to [get_clocks clk_core]
# core to byte domain, bound by the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_scan_byte]
# core to byte domain, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_scan_byte]
# apb to core, bound by the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# apb to core, no hold check
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# core to apb, bound by the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# core to apb, no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
# the receiver's outputs reach the capture registers, now on the scan clock, bound by the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_byte] -to [get_clocks clk_scan_byte]
# receiver to capture, no hold check
set_false_path -hold -from [get_clocks clk_byte] -to [get_clocks clk_scan_byte]
