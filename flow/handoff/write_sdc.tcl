# one mode's constraints as the timer holds them on the routed netlist
# Port budgets are written against the register pin that the project's constraints choose at the mean clock
# arrival. With every corner loaded, that pin is the one nearest the mean at all of them.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
foreach corner $corners {
    read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_OUT)

# driving cells without their library, so that each corner takes its own
set file [open $::env(HANDOFF_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file
