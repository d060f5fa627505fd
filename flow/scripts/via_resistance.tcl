# via resistance
# The platform's wire script sets each cut to a tenth of the technology LEF's resistance, and the stock
# detailed placement step sources it again, so every later database holds the platform's values. Each cut
# takes the LEF's value here, as sign-off extracts with it.
set tech_lef [expr {[info exists ::env(TECH_LEF)] ? $::env(TECH_LEF) : [lindex [glob $::env(PLATFORM_DIR)/lef/*_tech.lef] 0]}]
set lef_file [open $tech_lef]
set cut_layer ""
foreach line [split [read $lef_file] \n] {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set cut_layer [expr {[string match *Via* $name] ? $name : ""}]
  } elseif {$cut_layer ne "" && [regexp {^RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $cut_layer -resistance [expr {$ohms * 1e-3}]
    set cut_layer ""
  }
}
close $lef_file
