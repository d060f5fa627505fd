# reset and scan enable trees: insertion delay, depth and the worst recovery and removal
# Reads a routed database with its parasitics at one corner. Each root in TREE_ROOTS is the pin or port that
# drives a tree. Insertion is the delay from the root to each end, over the latest path to it. The port
# budgets count from the built tree, as in the flow.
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
  expr {[llength $pins] ? $pins : [get_ports $name]}
}

# delay from the root to the end, and the cells between them
proc insertion {path root} {
  set start ""
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$start eq "" && $pin eq $root} {
      set start [get_property $point arrival]
    } elseif {$start ne "" && [string match */X $pin]} {
      incr cells
    }
  }
  list [expr {[get_property $path arrival] - $start}] $cells
}

set report $::env(TIMING_REPORT)
set out [open $report w]
foreach root $::env(TREE_ROOTS) {
  set paths [find_timing_paths -path_delay max -through [tree_root $root] -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  set early [find_timing_paths -path_delay min -through [tree_root $root] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out "$root: no timed path"
    continue
  }
  set delays {}
  set depth 0
  foreach path $paths {
    lassign [insertion $path $root] delay cells
    lappend delays $delay
    set depth [expr {max($depth, $cells)}]
  }
  set delays [lsort -real $delays]
  puts $out [format "%s: %d ends, insertion %.3f to %.3f ns, up to %d buffers deep, worst setup or recovery %.3f ns,\
    worst hold or removal %.3f ns" $root [llength $paths] [lindex $delays 0] [lindex $delays end] $depth \
    [get_property [lindex $paths 0] slack] [get_property [lindex $early 0] slack]]
}
close $out
foreach root $::env(TREE_ROOTS) {
  report_checks -path_delay max -through [tree_root $root] -format full -digits 3 >> $report
  report_checks -path_delay min -through [tree_root $root] -format full -digits 3 >> $report
}
