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
# Sign-off gives the paths to output ports apart from the others, so the figures are split the same way.
proc ::worst_by_end {corner delay outputs} {
  if {$outputs} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to [all_outputs] -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -sort_by_slack]
  }
  foreach path $paths {
    if {[[get_property $path endpoint] is_top_level_port] == $outputs} {
      return [format %.4f [get_property $path slack]]
    }
  }
  return none
}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts "final_corners: $corner $check [worst_by_end $corner $delay 0] outputs [worst_by_end $corner $delay 1]"
  }
}
