# layout that sign-off reads, with sign-off's parasitics of it at one corner
foreach lib $::env(CORRELATION_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CORRELATION_LEFS) {
  read_lef $lef
}
read_def $::env(CORRELATION_DEF)
read_spef $::env(CORRELATION_SPEF)
report_parasitic_annotation -report_unannotated

# constraints of one mode, after the parasitics
# The port budgets take their reference register from the clock arrivals at the time the constraints are read,
# so the parasitics of this corner alone must be in place first, and the budgets are read as sign-off reads them.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts port_budgets.tcl]
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

proc worst {side} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  format %.4f [get_property [lindex $paths 0] slack]
}

set figures [open $::env(CORRELATION_FIGURES) w]
puts $figures "$::env(CORRELATION_MODE) $::env(CORRELATION_CORNER) setup [worst max] hold [worst min]"
close $figures

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4
