read_db $::env(NETLIST_ODB)

# ports left out of the copy
# The net of a removed output keeps its driver, so the logic behind it stays in the netlist.
set block [ord::get_db_block]
set removed {}
foreach port [$block getBTerms] {
  foreach pattern $::env(NETLIST_REMOVED_PORTS) {
    if {[string match $pattern [$port getName]]} {
      lappend removed $port
      break
    }
  }
}
foreach port $removed {
  puts "write_netlist: [$port getName] left out"
  odb::dbBTerm_destroy $port
}

write_verilog $::env(NETLIST_FILE)
