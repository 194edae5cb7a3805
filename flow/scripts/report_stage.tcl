source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]

# parasitics as far as the stage has wires
switch -glob $::env(STAGE) {
  4_* {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt w]

# cell area without fill, taps and macros
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
puts $out [format "cells %d, cell area %.1f um2" $cells [expr {$cell_area / double($dbu * $dbu)}]]

# timing at both corners
foreach corner {slow fast} {
  puts $out [format "%s corner: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# clock arrivals at registers and memories, slow corner
set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival == "INF" || $arrival == ""} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    lappend memories $arrival
  } else {
    lappend registers $arrival
  }
}
foreach {label values} [list registers $registers memories $memories] {
  if {[llength $values]} {
    set sorted [lsort -real $values]
    puts $out [format "clock arrival at %s, slow: %d pins, %.1f to %.1f ps, mean %.1f ps" $label [llength $values] \
      [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

puts $out "check_placement: [expr {[catch {check_placement} message] ? $message : {clean}}]"
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/$::env(STAGE)_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 \
  > $::env(REPORTS_DIR)/$::env(STAGE)_hold.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/$::env(STAGE)_hold_slow.txt
puts [exec cat $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt]
