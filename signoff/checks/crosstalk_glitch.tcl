foreach library $::env(GLITCH_LIBS) {
  read_liberty $library
}

# both levels linked flat, each partition copy with its parasitics under its instance path
foreach netlist $::env(GLITCH_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(GLITCH_TOP)
read_spef $::env(GLITCH_SPEF)
foreach {instance spef} $::env(GLITCH_BLOCK_SPEF) {
  read_spef -path $instance $spef
}

read_sdc $::env(GLITCH_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(GLITCH_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(GLITCH_WRITTEN_SDC)

# slews and logic values come from a full timing update
set start [clock milliseconds]
report_checks -path_delay min_max -group_path_count 1 > /dev/null
puts "glitch: update [expr {[clock milliseconds] - $start}] ms"

# every leaf output pin and input port, with its cell, fastest slews, logic value in this mode and the number
# of pins on its net. A net that crosses into a partition counts the hierarchical pin.
set start [clock milliseconds]
set out [open $::env(GLITCH_DUMP) w]
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set count [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  puts $out "driver [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]\
    [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] [sta::pin_sim_logic_value $pin] $count"
}
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  set net [get_nets -quiet -of_objects $port]
  set count [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  puts $out "port [get_full_name $port] [get_property $port slew_min_rise] [get_property $port slew_min_fall]\
    [sta::pin_sim_logic_value $pin] $count"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "source [get_full_name $source]"
  }
}
close $out
puts "glitch: dump [expr {[clock milliseconds] - $start}] ms"
puts "glitch: done"
