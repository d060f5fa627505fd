# port budgets after the tree
# The budgets count from the tree's mean arrival, so the constraints are read again now that the tree is
# built, and timing is repaired against them.
set ::clock_tree_built 1

# clock nets at twice the spacing, leaves included
create_ndr -name clock_double_spacing -spacing *2
assign_ndr -ndr clock_double_spacing -all_clocks
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
