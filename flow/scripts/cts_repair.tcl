# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
