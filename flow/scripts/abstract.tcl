source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
