# Ports named in ROUTED_OUTPUT_HOLD_PORTS must hold ROUTED_OUTPUT_HOLD_EXTRA ps longer than the
# constraints ask while hold is repaired (a negative minimum output delay), and the constraints' budget back afterwards. The flow times the
# functional mode only; in shift mode the same outputs are budgeted from a core register, whose late
# clock arrival the layout timer takes for the output hold check (see scripts/README.rst, flat timing).
set raised {}
if {[info exists ::env(ROUTED_OUTPUT_HOLD_PORTS)] && $::env(ROUTED_OUTPUT_HOLD_PORTS) ne ""} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  set raised [get_ports $::env(ROUTED_OUTPUT_HOLD_PORTS)]
  if {[llength $raised] == 0} {
    error "ROUTED_OUTPUT_HOLD_PORTS matches no port: $::env(ROUTED_OUTPUT_HOLD_PORTS)"
  }
  set budget [at_mean_arrival $::env(ROUTED_OUTPUT_HOLD_CLOCK)]
  set extra [expr {-$::env(ROUTED_OUTPUT_HOLD_EXTRA)}]
  puts "raised output hold budget: [llength $raised] ports, [lrange $budget 0 1], -min $extra"
  set_output_delay {*}$budget -min $extra $raised
  report_checks -path_delay min -to $raised -digits 1 -format end -group_path_count 5
}

# estimates read long port wires slower than extraction does, so hold is repaired again on extracted wires
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]

if {[llength $raised]} {
  report_checks -path_delay min -to $raised -digits 1 -format end -group_path_count 5
  set_output_delay {*}$budget -min 0 $raised
  report_checks -path_delay min -to $raised -digits 1 -format end -group_path_count 5
}
