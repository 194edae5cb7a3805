source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the sign-off's functional mode and extraction, one corner in this session
set corner $::env(CORNERS)
read_spef $::env(PATHS_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TIMING_SDC_SOURCE)
set_propagated_clock [all_clocks]
set delay [dict get {slow max typical max fast min} $corner]

proc worst {args} {
  set paths [find_timing_paths {*}$args -path_delay $::delay]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# the paths that the change touches, by the names that both layouts share
set groups {
  {read data registers} to {u_regs.data_q*}
  {response registers} to {u_regs.resp_q*}
  {beat keep registers} from {u_dispatch.beat_keep_q*}
  {beat valid and last registers} from {u_dispatch.beat_valid_q* u_dispatch.beat_last_q*}
  {count clear register} from {u_regs.clear_q*}
  {request address and write registers} from {u_axil_port.address_q* u_axil_port.write_q*}
  {new counter registers} to {u_regs.keep_error*}
}
set out [open $::env(PATHS_REPORT) a]
foreach {name direction patterns} $groups {
  set cells [get_cells -quiet $patterns]
  switch $direction {
    to {
      set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
      set slack [expr {[llength $pins] ? [worst -to $pins] : "none"}]
    }
    from {
      set slack [expr {[llength $cells] ? [worst -from $cells] : "none"}]
    }
  }
  puts $out [join [list $::env(PATHS_LAYOUT) $corner $delay $name $slack] "\t"]
}
close $out
