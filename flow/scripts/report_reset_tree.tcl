file delete $::env(TIMING_REPORT)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

proc tree_root {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {![llength $ports]} {
    error "tree root $name is neither a pin nor a port"
  }
  return $ports
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# A tree runs from its root through buffers and inverters and ends at the first pin of any other cell, macro or
# output port. Antenna diodes load it but have no output, so they are no ends.
proc tree_ends {driver depth inverted} {
  set ends {}
  # an open output's net reads as NULL
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_property $load instance]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set polarity [expr {$inverted ^ [get_property $cell is_inverter]}]
      lappend ends {*}[tree_ends $outputs [expr {$depth + 1}] $polarity]
    } elseif {[llength $outputs]} {
      lappend ends [list $load $depth $inverted [get_property $cell is_macro]]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend ends [list $port $depth $inverted 0]
  }
  return $ends
}

# latest arrival at the end less the root's arrival on the edge that causes it
# A port's own arrival comes before the driver that the constraints set on it, so that driver's delay into the
# first net counts as insertion.
proc insertion {root end inverted} {
  set delays {}
  foreach {edge root_edge} [expr {$inverted ? {rise fall fall rise} : {rise rise fall fall}}] {
    set from [get_property $root arrival_max_$root_edge]
    set to [get_property $end arrival_max_$edge]
    if {[finite $from] && [finite $to]} {
      lappend delays [expr {$to - $from}]
    }
  }
  expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : "none"}
}

# worst path through the root, named by its check and by the bound that an exception sets
proc worst_path {root delay} {
  set paths [find_timing_paths -path_delay $delay -through $root -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  set end [get_property $path endpoint]
  with_output_to_variable text [list report_checks -path_delay $delay -through $root -to $end -format full \
    -digits 3]
  set line [format "%+.3f ns" [get_property $path slack]]
  if {[regexp {([-0-9.]+)\s+(max|min)_delay\n} $text -> bound]} {
    append line " against a $bound ns [expr {$delay eq "max" ? "maximum" : "minimum"}] delay bound"
  }
  if {[regexp {library (setup|hold|recovery|removal) time} $text -> check]} {
    append line ", $check at [get_full_name $end]"
  } else {
    append line ", at [get_full_name $end]"
  }
  list $line $text
}

proc slack_text {label slack} {
  expr {[finite $slack] ? [format "%s slack %+.3f ns" $label $slack] : "no $label path"}
}

proc report_root {name held} {
  global summary details
  set root [tree_root $name]
  set root_arrivals [lmap edge {rise fall} { get_property $root arrival_max_$edge }]
  set ends [tree_ends $root 0 0]
  if {![llength $ends]} {
    lappend summary "$name: no ends, the root drives no cell"
    return
  }
  if {![finite [lindex $root_arrivals 0]] && ![finite [lindex $root_arrivals 1]]} {
    lappend summary "$name: [llength $ends] ends, no arrival at the root, which is held constant or driven by nothing timed"
    return
  }

  # each end
  set delays {}
  set depths {}
  set untimed 0
  set macro_lines {}
  set end_lines [list [format "%-64s %5s %9s %9s %9s" "ends of $name" depth insertion "max slack" "min slack"]]
  foreach end $ends {
    lassign $end pin depth inverted macro
    set delay [insertion $root $pin $inverted]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$delay ne "none"} {
      lappend delays $delay
    }
    lappend depths $depth
    if {![finite $setup]} {
      incr untimed
    }
    set figures {}
    foreach value [list $delay $setup $hold] {
      lappend figures [if {[finite $value]} { format %.3f $value } else { list - }]
    }
    lappend end_lines [format "%-64s %5d %9s %9s %9s" [get_full_name $pin] $depth {*}$figures]
    if {$macro} {
      lappend macro_lines [format "  %s: insertion %s, depth %d, %s, %s" [get_full_name $pin] \
        [expr {$delay eq "none" ? "none" : [format "%.3f ns" $delay]}] $depth [slack_text max $setup] \
        [slack_text min $hold]]
    }
  }
  set delays [lsort -real $delays]
  set depths [lsort -integer $depths]

  # summary
  set line "$name: [llength $ends] ends"
  if {[llength $delays]} {
    append line [format ", insertion %.3f to %.3f ns" [lindex $delays 0] [lindex $delays end]]
  }
  if {[llength $delays] < [llength $ends]} {
    append line ", [expr {[llength $ends] - [llength $delays]}] ends without an arrival"
  }
  if {[lindex $depths 0] == [lindex $depths end]} {
    append line ", [lindex $depths 0] buffers and inverters deep"
  } else {
    append line ", [lindex $depths 0] to [lindex $depths end] buffers and inverters deep"
  }
  lappend summary $line
  if {$held} {
    lappend summary "  held by case analysis in every mode, lifted here, so its arrivals are unclocked and no check applies"
  }
  lappend summary {*}$macro_lines
  foreach delay {max min} {
    lassign [worst_path $root $delay] line text
    if {$line ne ""} {
      lappend summary "  worst $delay path: $line"
      lappend details "worst $delay path through $name" $text
    } elseif {$delay eq "max"} {
      lappend summary "  worst max path: none, so $name has no setup, recovery or maximum delay check"
    } else {
      lappend summary "  worst min path: none, so $name has no hold or removal check"
    }
  }
  if {$untimed && !$held} {
    lappend summary "  $untimed of [llength $ends] ends without a timed maximum path"
  }
  lappend details "" "[join $end_lines \n]\n"
}

set summary {}
set details {}
set held_roots [expr {[info exists ::env(TREE_HELD_ROOTS)] ? $::env(TREE_HELD_ROOTS) : {}}]
foreach name $::env(TREE_ROOTS) {
  report_root $name 0
}

# roots held by case analysis come last, since lifting their case changes the timing of every other tree
foreach name $held_roots {
  unset_case_analysis [tree_root $name]
  report_root $name 1
}

set out [open $::env(TIMING_REPORT) w]
puts $out "parasitics [file tail $::env(TIMING_SPEF)], constraints [file tail $::env(TIMING_SDC)]\
  [expr {[info exists ::env(FLOW_SCAN_EN_FREE)] ? {with scan_en free} : {}}]"
puts $out [join $summary \n]
puts $out ""
foreach {title text} $details {
  if {$title ne ""} {
    puts $out $title
  }
  puts $out $text
}
close $out
