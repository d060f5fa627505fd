# the patched layout: rule and antenna checks, database, netlist and DEF
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

# rules of the whole layout, and antennas of the changed nets
detailed_route -check_only -output_drc $::env(ECO_DRC_REPORT) -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "finish: $violations routing rule violations"
set antennas 0
foreach name [split [string trim [read [open $::env(ECO_NETS_FILE)]]] \n] {
  incr antennas [check_antennas -net $name]
}
puts "finish: $antennas antenna violations on the changed nets"

write_db $::env(ECO_OUTPUT).odb

# netlist without filler, taps and other cells that have no logic, as release 1.1's
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set kind [$master getType]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[string match ENDCAP* $kind] || $kind in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH
        COVER COVER_BUMP RING PAD_SPACER} ||
        (![llength [get_lib_cells -quiet */[$master getName]]] && !$signals)} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_OUTPUT).v
write_def $::env(ECO_OUTPUT).def

if {$violations || $antennas} {
  error "finish: the patched layout breaks $violations routing rules and $antennas antenna rules"
}
