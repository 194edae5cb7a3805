source $::env(LAYOUT_SCRIPTS)/report_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt a]

# mean arrival of each clock at its registers, slow corner
foreach clock {core_clk axil_clk} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival != "INF" && $arrival != ""} {
      lappend values $arrival
    }
  }
  if {[llength $values]} {
    set sorted [lsort -real $values]
    puts $out [format "%s at %d pins, slow: %.1f to %.1f ps, mean %.1f ps" $clock [llength $values] \
      [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# slice clock pins and their gates
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(SLICE_MASTER)} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set gate ""
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  lassign [$gate getLocation] x y
  puts $out [format "%s clk, slow: %.1f ps, driven by %s at %.2f %.2f" [$inst getName] \
    [get_property $pin arrival_max_rise] [[$gate getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# hold from the reset pins through the synchronizer bypass, which only the shift mode uses
set bypass [get_pins {u_core_reset.u_select/A2 u_core_reset.u_early_select/A2 u_axil_reset.u_select/A2}]
foreach corner {slow fast} {
  set paths [find_timing_paths -from [get_ports {rst_n axil_rst_n}] -through $bypass -path_delay min -corner $corner]
  if {[llength $paths] == 0} {
    error "no hold path from the reset pins through the bypass at the $corner corner"
  }
  set path [lindex $paths 0]
  puts $out [format "reset pins through the bypass, hold at %s: %.1f ps to %s" $corner [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
puts [exec cat $::env(REPORTS_DIR)/$::env(STAGE)_summary.txt]
