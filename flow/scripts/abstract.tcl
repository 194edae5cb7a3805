source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
