# setup repair on the legal placement; hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement
estimate_parasitics -placement
