# port budgets after the tree
# The budgets count from the tree's mean arrival, so the constraints are read again once the tree stands,
# and setup and hold are repaired against them at both corners.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
