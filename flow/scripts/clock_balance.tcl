source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the sign-off's functional mode and extraction, one corner in this session
set corner $::env(CORNERS)
read_spef $::env(BALANCE_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TIMING_SDC_SOURCE)
set_propagated_clock [all_clocks]

set out [open $::env(BALANCE_REPORT) a]
set core [mean_clock_arrival core_clk]
set axil [mean_clock_arrival axil_clk]

# worst slack between the two clocks, both ways
proc crossing_slack {from to delay} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

puts $out [join [list $corner [format %.1f $core] [format %.1f $axil] \
  [crossing_slack axil_clk core_clk max] [crossing_slack axil_clk core_clk min] \
  [crossing_slack core_clk axil_clk max] [crossing_slack core_clk axil_clk min]] "\t"]
close $out
