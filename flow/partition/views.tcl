# timing view and abstract of the routed partition, one corner a session
# With several corners loaded, every view takes the slow corner's clock-to-output, so each corner is
# written from a session of its own.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# extracted wires of the corner
source [file join [file dirname [info script]] .. scripts corner_spef.tcl]
source [file join [file dirname [info script]] .. scripts via_resistance.tcl]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -context_depth 1
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
write_corner_spef $spef $::env(VIEW_CORNER) $spef
read_spef $spef
file delete $spef

# constraints after the tree, without driving cells
# The timing model would count a port's driving cell into every arc, so those lines are left out.
set source [open $::env(VIEW_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
close $source
set copy [file rootname $::env(VIEW_LIB)].sdc
set sink [open $copy w]
puts $sink [join $kept \n]
close $sink
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name column_partition_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
