source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set out [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt w]

# outline and utilization (cells, taps and macros over the core)
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
    lappend macros $inst
  } elseif {![$master isFiller]} {
    incr cell_area $area
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# macro legality
set overlaps 0
foreach a $macros {
  foreach b $macros {
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$a getId] < [$b getId] && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]
        && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
set outside 0
set orientations {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  dict incr orientations [$inst getOrient]
}
puts $out "macros: [llength $macros], overlapping pairs $overlaps, outside the core $outside, orientations $orientations"
if {[catch {check_placement -verbose} message]} {
  puts $out "check_placement: $message"
} else {
  puts $out "check_placement: clean"
}

# timing at both corners; scan ports and scan_en are static in functional use, so their paths are also counted apart
proc report_slacks {out label} {
  foreach corner {slow fast} {
    puts $out [format "%s corner%s: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner $label \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set worst ""
  set total 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1] {
    set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    if {[string match *scan_* $ends]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $out [format "slow corner%s without scan paths: setup worst %.1f ps, tns %.1f ps" $label $worst $total]
}
report_slacks $out ""
set scan_enable [[$block findBTerm scan_en] getNet]
puts $out "scan_en drives [llength [$scan_enable getITerms]] pins directly"
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/$::env(STAGE)_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/$::env(STAGE)_hold.txt

# congestion estimate
if {[env_var_equals CONGESTION 1]} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt

  # timing again with the layers of the global routes
  estimate_parasitics -global_routing
  set out [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt a]
  report_slacks $out " after global route"
  close $out
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(REPORTS_DIR)/$::env(STAGE)_setup_routed.txt
}
puts [exec cat $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt]
