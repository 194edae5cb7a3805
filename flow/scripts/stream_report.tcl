source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# the sign-off's functional mode at the slow corner, on the sign-off's extraction
read_spef $::env(STREAM_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TIMING_SDC_SOURCE)
set_propagated_clock [all_clocks]

set out [open $::env(STREAM_SLEWS) w]
puts $out "port\tdirection\tdriver\tpin\tslew_ps"
foreach port [get_ports {s_lit_* m_enc_*}] {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set worst_pin $name
  set worst [get_property $port slew_max]
  set driver "outside"
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] == "output"} {
      set driver [get_property [get_property $pin instance] ref_name]
    } elseif {[get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%s\t%s\t%s\t%s\t%.1f" $name [get_property $port direction] $driver $worst_pin $worst]
}
close $out
