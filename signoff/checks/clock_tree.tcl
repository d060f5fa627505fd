foreach lef $::env(TREE_LEFS) {
  read_lef $lef
}
foreach library $::env(TREE_LIBS) {
  read_liberty $library
}
read_def $::env(TREE_DEF)
read_spef $::env(TREE_SPEF)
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
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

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

# the tree as built, without the sign-off derates
unset_timing_derate
report_tree "$::env(TREE_MODE) $::env(TREE_CORNER)"
puts "tree: done"
