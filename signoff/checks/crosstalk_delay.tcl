foreach library $::env(XTALK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(XTALK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(XTALK_TOP)

# The flow's netlists leave out the antenna diodes that the layout and its parasitics hold.
suppress_message STA 1647
suppress_message STA 1654

# parasitics of both levels
# Each file is read once for the early side and once for the late side, and every read under -path adds
# its partition copy. Reads under one -name keep only the last file, so no named scene is used.
set reading $::env(XTALK_READING)
if {$reading eq "coupled"} {
  foreach {side factor} {max 2 min 0} {
    read_spef -$side -keep_capacitive_coupling -coupling_reduction_factor $factor $::env(XTALK_SPEF)
    foreach {instance spef} $::env(XTALK_BLOCK_SPEF) {
      read_spef -$side -path $instance -keep_capacitive_coupling -coupling_reduction_factor $factor $spef
    }
  }
} else {
  read_spef $::env(XTALK_SPEF)
  foreach {instance spef} $::env(XTALK_BLOCK_SPEF) {
    read_spef -path $instance $spef
  }
}
report_parasitic_annotation -report_unannotated

# loaded drivers without wire on either side
# The annotation report above looks at the late side alone.
set scene [sta::cmd_scene]
set drivers [concat [get_pins -hierarchical -quiet -filter "direction == output"] [all_inputs]]
foreach driver $drivers {
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    puts "loadless: [get_full_name $driver]"
    continue
  }
  foreach side {min max} {
    if {[sta::Net_wire_capacitance $net $scene $side] <= 0.0} {
      puts "unannotated: $side [get_full_name $driver]"
    }
  }
}
puts "drivers: [llength $drivers]"

read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

# port budgets count from the mean clock arrival, known once the tree is
set ::clock_tree_built 1
read_sdc $::env(XTALK_SDC)
set_propagated_clock [all_clocks]

# common path pessimism removal, as sign-off times
set sta_crpr_enabled 1

# worst setup and hold by capture clock, and their paths
set label "$::env(XTALK_MODE) $::env(XTALK_CORNER) $reading"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set result [list $clock]
  foreach {check kind} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $kind -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      lappend result $check none
      continue
    }
    set slack [format %.3f [get_property $path slack]]
    lappend result $check $slack
    puts "path: $label $clock $check $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
  puts "timing: $label clock [join $result { }]"
}

# helpers
proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {$pin eq "" ? [get_ports $name] : $pin}
}

proc data_delay {path} {
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

# wire delay from a driver to one load, early and late
proc wire_delay {from to} {
  set edge [get_timing_edges -from [pin_or_port $from] -to [pin_or_port $to]]
  if {[llength $edge] != 1} {
    return "none none"
  }
  set early [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  set late [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  return [format "%.6f %.6f" $early $late]
}

# nets of the worst setup path, with their wire capacitance early and late in pF
# The net whose two sides differ most proves the reading, unless the plain session is given it.
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set proof $::env(XTALK_PROOF)
set spread 0.0
set previous ""
foreach point [get_property $worst points] {
  set pin [get_property $point pin]
  if {$previous ne ""} {
    set net [get_nets -quiet -of_objects $previous]
    set early [expr {[sta::Net_wire_capacitance $net $scene min] * 1e12}]
    set late [expr {[sta::Net_wire_capacitance $net $scene max] * 1e12}]
    puts [format "path_net: %s %s %s %.6f %.6f" [get_full_name $net] [get_full_name $previous] [get_full_name $pin] \
      $early $late]
    if {$::env(XTALK_PROOF) eq "" && ![llength [get_ports -quiet [get_full_name $previous]]] && $late - $early > $spread} {
      set spread [expr {$late - $early}]
      set proof [list [get_full_name $previous] [get_full_name $pin]]
    }
    set previous ""
  }
  if {[get_property $pin direction] eq "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
    set previous $pin
  }
}
puts [format "worst: %s %.4f %s %s %.4f" $label [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]] [data_delay $worst]]

# the coupled reading's worst setup path, timed again in the plain one
foreach {start end} $::env(XTALK_PATH) {
  set path [lindex [find_timing_paths -path_delay max -through [pin_or_port $start] -to [pin_or_port $end]] 0]
  puts [format "same_path: %s %.4f %.4f" $label [get_property $path slack] [data_delay $path]]
}

# the proof net, early and late
foreach {driver load} $proof {
  puts "proof: $label [get_full_name [get_nets -of_objects [get_pins $driver]]] $driver $load [wire_delay $driver $load]"
}

# worst paths in full, for the log
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {cap slew} -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {cap slew} -digits 3
puts "crosstalk: $label done"
