# placed timing at the slow corner
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report

# worst paths by their ends' places
proc place_of {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
    set box [[$block findBTerm $name] getBBox]
  } else {
    set inst [$pin instance]
    set name [get_full_name $inst]
    set box [[$block findInst $name] getBBox]
  }
  list $name [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}
set out [open $report a]
puts $out "\nworst setup paths: slack, start (x, y), end (x, y), distance in um"
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  lassign [place_of [get_property $path startpoint]] from from_x from_y
  lassign [place_of [get_property $path endpoint]] to to_x to_y
  puts $out [format "%7.3f  %s (%.0f, %.0f)  %s (%.0f, %.0f)  %.0f" [get_property $path slack] $from $from_x $from_y \
    $to $to_x $to_y [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
}
close $out

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
