# abstract and timing view of the placed partition, one corner a session
# The constraints are read without their driving cells, which would otherwise be counted into every arc.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

set source [open $::env(VIEW_SDC)]
set kept {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        lappend kept $line
    }
}
close $source
set copy [file join [file dirname $::env(VIEW_LIB)] column_partition_view.sdc]
set sink [open $copy w]
puts $sink [join $kept \n]
close $sink
read_sdc $copy

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name column_partition_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
