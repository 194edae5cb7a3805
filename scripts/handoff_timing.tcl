# run by scripts/handoff_sdc_check.sh, one corner a session

proc need {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

set script [need $::env(HANDOFF_SIGNOFF_SCRIPT)]
set handle [open $script]
set text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libraries] || ![llength $libraries]} {
  error "no library list in $script"
}

suppress_msg 1212
foreach library $libraries { read_liberty [need $library] }
read_verilog [need $::env(HANDOFF_NETLIST)]
link_design $::env(HANDOFF_TOP)
set spef [need $::env(HANDOFF_SPEF)]

puts "begin constraints"
read_sdc [need $::env(HANDOFF_SDC)]
puts "end constraints"
read_spef $spef
report_parasitic_annotation

# checks that sign-off enables beside the constraints
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set_cmd_units -time ns
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
puts done
