# timing of a saved stage of the top at one corner, with the sign-off derates
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)

# wires first, so that the port budgets' reference register is chosen on the layout's clock arrivals
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. scripts via_resistance.tcl]
set wires "estimated parasitics"
if {[info exists ::env(TIMING_SPEF)]} {
    source [file join [file dirname [info script]] .. scripts corner_spef.tcl]
    set copy [file rootname $::env(TIMING_REPORT)].spef
    write_corner_spef $::env(TIMING_SPEF) $::env(TIMING_CORNER) $copy
    read_spef $copy
    file delete $copy
    set wires "extracted parasitics"
} else {
    estimate_parasitics -placement
}

# behind a tree the port budgets follow its mean arrival
set stage placed
if {[info exists ::env(TIMING_TREE)]} {
    set ::clock_tree_built 1
    set stage "clock tree built"
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_TREE)]} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set report [open $::env(TIMING_REPORT) w]
puts $report "corner $::env(TIMING_CORNER), $stage, $wires, 5% derates"

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

# worst slack to registers, macros and bounded pins, and at output ports, to four places
# Sign-off gives the paths to output ports apart from the others, so the figures are split the same way.
proc worst_by_end {delay outputs} {
    if {$outputs} {
        set paths [find_timing_paths -path_delay $delay -to [all_outputs] -sort_by_slack]
    } else {
        set paths [find_timing_paths -path_delay $delay -group_path_count 200 -sort_by_slack]
    }
    foreach path $paths {
        if {[[get_property $path endpoint] is_top_level_port] == $outputs} {
            return [format %.4f [get_property $path slack]]
        }
    }
    return none
}
foreach {check delay} {setup max hold min} {
    puts $report [format "all        %s %s  outputs %s" $check [worst_by_end $delay 0] [worst_by_end $delay 1]]
}

# worst slack by capturing clock, registers and macros
foreach clock {clk_core clk_byte clk_apb} {
    puts $report [format "%-10s setup %8s  hold %8s" $clock \
        [worst -path_delay max -to [get_clocks $clock]] [worst -path_delay min -to [get_clocks $clock]]]
}

# port budgets
foreach {name pattern} {columns col* rows row_* apb apb_p*} {
    set ports [get_ports $pattern]
    puts $report [format "%-10s ports setup %8s  hold %8s" $name \
        [worst -path_delay max -to $ports] [worst -path_delay min -to $ports]]
}

# broadcast and slot commands to each partition
foreach partition {u_partition0 u_partition1 u_partition2 u_partition3} {
    set pins [get_pins -quiet "$partition/pix_* $partition/slot_*"]
    puts $report [format "%-12s broadcast setup %8s  hold %8s" $partition \
        [worst -path_delay max -to $pins] [worst -path_delay min -to $pins]]
}

# receiver capture and control
puts $report [format "receiver outputs    setup %8s  hold %8s" \
    [worst -path_delay max -from [get_pins u_dphy/rx_*]] [worst -path_delay min -from [get_pins u_dphy/rx_*]]]
puts $report [format "receiver rx_enable  setup %8s  hold %8s" \
    [worst -path_delay max -to [get_pins u_dphy/rx_enable*]] [worst -path_delay min -to [get_pins u_dphy/rx_enable*]]]
close $report

set report_file $::env(TIMING_REPORT)
report_tns >> $report_file
report_wns >> $report_file
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay max -to [get_pins -quiet "u_partition3/pix_* u_partition3/slot_*"] -fields {fanout} -digits 3 >> $report_file
report_checks -path_delay max -from [get_pins u_dphy/rx_*] -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -from [get_pins u_dphy/rx_*] -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew -digits 3 >> $report_file
