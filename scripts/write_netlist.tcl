read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# taps and other cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$::env(STAGE).v
