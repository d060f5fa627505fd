read_db $::env(HANDOFF_ODB)

# filler and tap cells have no signal pin and are left out; antenna diodes stay, since sign-off times their pins
set removed {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match $::env(HANDOFF_PHYSICAL) [$cell getName]]} {
      lappend removed [$cell getName]
    }
  }
}
puts "netlist: left out [llength $removed] filler and tap masters"
write_verilog -remove_cells $removed $::env(HANDOFF_OUT)
