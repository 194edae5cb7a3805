# port budgets follow the built tree
proc read_timing_sdc {} {
  set ::clock_tree_built 1
  uplevel #0 source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]

  # test mode bypasses the reset synchronizers, so the flow would time rst_n into every register
  # at the core period. Shift mode times that path at the scan period.
  set_case_analysis 0 [get_ports test_mode]
}
read_timing_sdc
estimate_parasitics -placement

# a delay chain at the axil_clk pin brings its registers to the core tree's mean arrival
set block [ord::get_db_block]
set pin [$block findBTerm axil_clk]
set pin_box [$pin getBBox]
set pin_x [expr {[$pin_box xMax] / double([$block getDbUnitsPerMicron])}]
set pin_y [expr {[$pin_box yMin] / double([$block getDbUnitsPerMicron])}]
set target [mean_clock_arrival core_clk slow]
set arrival [mean_clock_arrival axil_clk slow]
set step 20.0
set stages 0
while {$target - $arrival > $step / 2 && $stages < 40} {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [[$pin getNet] getName] \
    -location [list [expr {$pin_x + 6 + $stages * 0.5}] $pin_y] -buffer_name axil_clk_delay -net_name axil_clk_delay
  estimate_parasitics -placement
  set later [mean_clock_arrival axil_clk slow]
  set step [expr {max(1.0, $later - $arrival)}]
  set arrival $later
  incr stages
}
puts [format "axil_clk: %d delay stages, mean arrival %.1f ps against %.1f ps of core_clk" $stages $arrival $target]
read_timing_sdc

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
