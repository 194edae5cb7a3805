# port budgets follow the built tree
proc read_timing_sdc {} {
  set ::clock_tree_built 1
  uplevel #0 source $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
}
read_timing_sdc
estimate_parasitics -placement

# The axil_clk registers must see the core tree's mean arrival at every corner. Light BUFx2
# stages slow down about twice from the fast to the slow corner, more than the core tree does,
# because much of that tree is wire behind strong buffers. The chain therefore mixes trunk
# stages (the core trunk's BUFx12f driving a long M5 hop) with light stages, and takes each
# next stage that brings the slow and fast gaps closer to a whole number of light stages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [$block findBTerm axil_clk]
set pin_box [$pin getBBox]
set head_x [expr {[$pin_box xMax] / double($dbu) + 6.0}]
set head_y [expr {[$pin_box yMin] / double($dbu)}]
set hop $::env(CLOCK_TRUNK_HOP_UM)

proc clock_gaps {} {
  list [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axil_clk slow]}] \
    [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival axil_clk fast]}]
}

# least mismatch left at either corner once light stages close the gaps
proc light_mismatch {slow fast step_slow step_fast} {
  set best [expr {max(abs($slow), abs($fast))}]
  for {set count 1} {$count < 60} {incr count} {
    set best [expr {min($best, max(abs($slow - $count * $step_slow), abs($fast - $count * $step_fast)))}]
  }
  return $best
}

proc add_clock_stage {cell x y} {
  set block [ord::get_db_block]
  insert_buffer -buffer_cell $cell -net [[[$block findBTerm axil_clk] getNet] getName] \
    -location [list $x $y] -buffer_name axil_clk_delay -net_name axil_clk_delay
  estimate_parasitics -placement
}

# per-stage delays at the slow and fast corners, refined by each stage that is added
set light {24.8 12.3}
set trunk {52.0 30.7}
lassign [clock_gaps] gap_slow gap_fast
puts [format "axil_clk before its chain: %.1f ps slow, %.1f ps fast behind core_clk" $gap_slow $gap_fast]
set trunk_stages 0
set light_stages 0
set row 1.08
while {$trunk_stages < 16} {
  lassign $light light_slow light_fast
  lassign $trunk trunk_slow trunk_fast
  set best [light_mismatch $gap_slow $gap_fast $light_slow $light_fast]
  set wanted 0
  for {set count 1} {$count <= 16 - $trunk_stages} {incr count} {
    set left [light_mismatch [expr {$gap_slow - $count * $trunk_slow}] [expr {$gap_fast - $count * $trunk_fast}] \
      $light_slow $light_fast]
    if {$left < $best - 1.0} {
      set best $left
      set wanted $count
    }
  }
  if {$wanted == 0} {
    break
  }
  set head_x [expr {$trunk_stages % 2 ? $head_x - $hop : $head_x + $hop}]
  set head_y [expr {$head_y - $row}]
  add_clock_stage $::env(CLOCK_TRUNK_CELL) $head_x $head_y
  lassign [clock_gaps] slow fast
  set trunk [list [expr {$gap_slow - $slow}] [expr {$gap_fast - $fast}]]
  set gap_slow $slow
  set gap_fast $fast
  incr trunk_stages
}
while {$light_stages < 40} {
  lassign $light light_slow light_fast
  set now [expr {max(abs($gap_slow), abs($gap_fast))}]
  set after [expr {max(abs($gap_slow - $light_slow), abs($gap_fast - $light_fast))}]
  if {$after >= $now} {
    break
  }
  add_clock_stage $::env(CLOCK_DELAY_CELL) [expr {$head_x + 0.54 * ($light_stages + 1)}] [expr {$head_y - $row}]
  lassign [clock_gaps] slow fast
  set light [list [expr {$gap_slow - $slow}] [expr {$gap_fast - $fast}]]
  set gap_slow $slow
  set gap_fast $fast
  incr light_stages
}
puts [format "axil_clk: %d trunk and %d light stages, %.1f ps slow, %.1f ps fast behind core_clk" \
  $trunk_stages $light_stages $gap_slow $gap_fast]
read_timing_sdc

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
