foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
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
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# the tree's pins, from each clock's source through buffers, inverters, gates and muxes to the first register
# or macro pin
proc loads_of {pin} {
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
  }
  return $loads
}

set label "$::env(SLEW_MODE) $::env(SLEW_CORNER)"
set pattern $::env(SLEW_THROUGH)
foreach clock [all_clocks] {
  set name [get_name $clock]
  set frontier [get_property $clock sources]
  set seen [dict create]
  set worst 0.0
  set worst_pin none
  set count 0
  while {[llength $frontier]} {
    set next {}
    foreach source $frontier {
      foreach load [loads_of $source] {
        set full [get_full_name $load]
        if {[dict exists $seen $full]} {
          continue
        }
        dict set seen $full 1
        set slew [get_property $load slew_max]
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $full
        }
        set cell [get_cells -of_objects $load]
        if {[regexp $pattern [get_property $cell ref_name]]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set slew [get_property $output slew_max]
            incr count
            if {$slew > $worst} {
              set worst $slew
              set worst_pin [get_full_name $output]
            }
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  puts [format "slew: %s clock %s pins %d worst %.4f at %s" $label $name $count $worst $worst_pin]
}
puts "slew: $label done"
