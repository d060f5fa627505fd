# slew, load and worst slacks of the patch's nets at one corner, on a layout and its extraction
# Every driver that now reaches a spare cluster keeps its size, so its slew and load are read against the
# limits, on release 1.1's layout and on the patched one.
foreach lib $::env(NETS_LIBS) {
  read_liberty $lib
}
read_db $::env(NETS_ODB)
source [file join [file dirname [info script]] .. scripts corner_spef.tcl]
set copy [file rootname $::env(NETS_REPORT)].spef
write_corner_spef $::env(NETS_SPEF) $::env(NETS_CORNER) $copy
read_spef $copy
file delete $copy
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts port_budgets.tcl]
read_sdc $::env(NETS_SDC)
set_propagated_clock [all_clocks]

proc worst {delay net} {
  set paths [find_timing_paths -path_delay $delay -through $net -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  format %.4f [get_property [lindex $paths 0] slack]
}

set report [open $::env(NETS_REPORT) w]
set scratch [file rootname $::env(NETS_REPORT)].part
foreach name [split [string trim [read [open $::env(NETS_LIST)]]] \n] {
  if {![llength [get_nets -quiet $name]]} {
    puts $report "nets_report: $name absent"
    continue
  }
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set cells [lsort -unique [lmap pin $drivers {get_property [get_cells -of_objects $pin] ref_name}]]
  if {[llength $cells] == 1 && [string match *tie* [lindex $cells 0]]} {
    puts $report [format "nets_report: %-26s %-16s tie, no slew or load check" $name [lindex $cells 0]]
    continue
  }
  report_check_types -max_slew -max_capacitance -verbose -digits 4 -net $name > $scratch
  set text [read [open $scratch]]
  if {![regexp {max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $text -> slew_limit slew] ||
      ![regexp {Pin (\S+) \S+\s+max capacitance\s+([0-9.]+)\s+capacitance\s+([0-9.]+)} $text -> driver cap_limit cap]} {
    error "nets_report: no slew or load check read for $name"
  }
  set cell [get_property [get_cells [file dirname $driver]] ref_name]
  puts $report [format "nets_report: %-26s %-16s slew %.3f of %.3f ns  load %.4f of %.4f pF  setup %s  hold %s" \
    $name $cell $slew $slew_limit $cap $cap_limit [worst max $net] [worst min $net]]
}
file delete $scratch
close $report
