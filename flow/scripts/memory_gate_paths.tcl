source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# request paths into the memory clock gates, and the gated branch behind each
set report [open $::env(MEMORY_GATE_REPORT) w]
puts $report "gate\tcell\tenable_slack_ps\tgate_clock_ps\tmemory_clock_ps\tbranch_ps\tmemory_slew_ps\tclock_pins\tclock_nets"
foreach gate [get_cells *.u_gate.u_cell] {
  set name [get_full_name $gate]
  if {![regexp {u_memory|u_sram|u_file} $name]} {
    continue
  }
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set path [find_timing_paths -to $enable -path_delay max]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
  set gate_clock [lindex [get_property [get_pins -of_objects $gate -filter "name == CLK"] arrival_max_rise] 0]
  set memory_pin ""
  set clock_nets {}
  foreach pin [get_pins -of_objects [get_cells [string map {u_gate.u_cell u_macro} $name]]] {
    if {[get_property $pin is_clock]} {
      if {$memory_pin eq ""} {
        set memory_pin $pin
      }
      lappend clock_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
  if {$memory_pin eq ""} {
    error "no clock pin on the memory of $name"
  }
  set memory_clock [lindex [get_property $memory_pin arrival_max_rise] 0]
  set slew [get_property $memory_pin slew_max_rise]
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d" $name [get_property $gate ref_name] \
    [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] $gate_clock $memory_clock \
    [expr {$memory_clock - $gate_clock}] $slew [llength $clock_nets] \
    [llength [lsort -unique $clock_nets]]]
}
close $report
