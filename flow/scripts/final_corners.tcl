# extraction by corner
# The stock report reads the nominal extraction at both corners. Each corner reads its own copy here, and
# the final report is written again.
source [file join [file dirname [info script]] final_extraction.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]
foreach corner {slow fast} {
  set copy $::env(RESULTS_DIR)/6_final_$corner.spef
  write_corner_spef $::env(RESULTS_DIR)/6_final.spef $corner $copy
  read_spef -corner $corner $copy
}
report_metrics 6 "finish"

# worst slack of each corner to four places, for comparison with sign-off
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    puts [format "final_corners: %s %s %.4f" $corner $check [get_property $path slack]]
  }
}
