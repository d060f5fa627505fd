foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# both levels linked flat, each with its own parasitics
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
  read_spef -path $instance $spef
}
report_parasitic_annotation -report_unannotated

# input ports that drive nothing carry no parasitics
foreach port [all_inputs] {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    puts "loadless: [get_full_name $port]"
  }
}

# outputs left open, such as those of the spare cells, carry none either
foreach pin [get_pins -hierarchical -quiet -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && ![llength [get_ports -quiet -of_objects $net]])} {
    puts "loadless: [get_full_name $pin]"
  }
}

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# port budgets count from the mean clock arrival at the registers, which the
# constraints can find only once the tree is known, so they are read again
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# worst setup and hold of the paths that each clock captures
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set result [list $clock]
  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -path_delay $kind -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set slack none
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    lappend result $check [expr {$slack eq "none" ? "none" : [format %.3f $slack]}]
  }
  puts "flat: $label clock [join $result { }]"
}

# clock arrival at every flip-flop of each clock: insertion delay and skew
proc report_tree {label} {
  foreach clock [all_clocks] {
    set low ""
    set high ""
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
      }
      incr count
      if {$low eq "" || $arrival < $low} {
        set low $arrival
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
      }
    }
    if {$count} {
      puts [format "tree: %s clock %s flops %d insertion %.3f %.3f skew %.3f" $label [get_name $clock] $count \
        $low $high [expr {$high - $low}]]
    }
  }
}
report_tree $label

# worst paths in full, for the log
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
puts "flat: $label done"
