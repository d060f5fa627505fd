# the flow's final timing of a level at one corner in one mode, as sign-off times it
# One corner a session, the final extraction read before the constraints, so that the port budgets' reference
# register is chosen on the layout's own clock arrivals, and port budgets read as sign-off reads them
# (port_budgets.tcl). The figures are the worst slacks of setup and hold, over all ends and at output ports.
foreach lib $::env(FINAL_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
source [file join [file dirname [info script]] corner_spef.tcl]
set copy [file rootname $::env(FINAL_REPORT)].spef
write_corner_spef $::env(FINAL_SPEF) $::env(FINAL_CORNER) $copy
read_spef $copy
file delete $copy

set ::clock_tree_built 1
source [file join [file dirname [info script]] port_budgets.tcl]
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]

proc ::worst {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  format %.4f [get_property [lindex $paths 0] slack]
}

set report [open $::env(FINAL_REPORT) w]
set label "$::env(FINAL_MODE) $::env(FINAL_CORNER)"
puts $report "final_timing: $label setup [worst max -group_path_count 100] hold [worst min -group_path_count 100]\
  outputs setup [worst max -to [all_outputs]] hold [worst min -to [all_outputs]]"
puts $report "final_timing: $label port budgets shifted [llength $::port_budgets::shifted]"
foreach item [lsort -unique [lmap entry $::port_budgets::shifted { lrange $entry 1 end }]] {
  puts $report "  reference $item"
}
foreach clock [lsort -unique $::port_budgets::kept] {
  puts $report "  budgets against the generated clock $clock as the router reads them"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 4 >> $::env(FINAL_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 4 >> $::env(FINAL_REPORT)
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded -digits 4 >> $::env(FINAL_REPORT)
report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 4 >> $::env(FINAL_REPORT)
