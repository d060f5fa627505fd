# timing view of the routed top at one corner, and its abstract
# With several corners loaded, every view takes the slow corner's clock-to-output, so each corner is written
# from a session of its own.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# constraints without driving cells
# The timing model would count a port's driving cell into every arc, so those lines are left out.
set source [open $::env(HANDOFF_SDC)]
set kept {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $source
set copy $::env(HANDOFF_SDC_COPY)
set sink [open $copy w]
puts $sink [join $kept \n]
close $sink
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)

if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
