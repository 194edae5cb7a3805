# standard-cell power of the engine under one activity file, with the SRAM macros apart
foreach name {POWER_LIB_DIR POWER_ENGINE_NETLIST POWER_ENGINE_SPEF POWER_SLICE_NETLIST POWER_SLICE_SPEF
              POWER_CLOCKS POWER_ACTIVITY POWER_SCOPE POWER_RUN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER-ERROR $name is not set"
    exit 1
  }
}

# typical corner libraries of the three threshold voltages, and the macros
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $::env(POWER_LIB_DIR)/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "POWER-ERROR expected one $group $vt TT library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $::env(POWER_LIB_DIR)/fakeram_256x64.lib
read_liberty $::env(POWER_LIB_DIR)/fakeregfile_64x64.lib

# routed netlists, with the slice read as a module of the engine
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_ENGINE_NETLIST)
link_design enc_engine

set_cmd_units -time ns
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

# extracted wires of the top and of each slice
read_spef $::env(POWER_ENGINE_SPEF)
set slices [get_cells -filter "ref_name == enc_slice" *]
if {[llength $slices] == 0} {
  puts "POWER-ERROR no enc_slice instance in the engine"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total [lindex $design 3]
set macro [lindex $design 19]

# the engine's own cells, outside the slices
set engine 0.0
set engine_cells 0
foreach cell [get_cells -filter "ref_name != enc_slice" *] {
  if {[get_property [get_lib_cells -of_objects $cell] is_macro]} {
    continue
  }
  set engine [expr {$engine + [lindex [sta::instance_power $cell $scene] 3]}]
  incr engine_cells
}

set macro_cells [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_power
puts [format "POWER-RESULT %s total %.6e macro %.6e engine %.6e engine_cells %d slices %d macros %d" \
  $::env(POWER_RUN) $total $macro $engine $engine_cells [llength $slices] [llength $macro_cells]]
