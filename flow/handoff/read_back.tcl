# handed netlist, parasitics and constraints of one mode, read alone at one corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# worst slack of every check, late and early
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "read_back: %s %s %s setup %.4f hold %.4f" $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODE) \
    $::env(HANDOFF_CORNER) [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
