# port budgets after the tree
# The budgets count from the tree's mean arrival, so the constraints are read again once the tree stands,
# and setup and hold are repaired against them at both corners.
set ::clock_tree_built 1

# clock nets at twice the spacing, leaves included
create_ndr -name clock_double_spacing -spacing *2
assign_ndr -ndr clock_double_spacing -all_clocks
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
