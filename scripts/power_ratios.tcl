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

# every cell's power by group, and the activity on the SRAM control pins
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set group [dict create]
  foreach cell [all_registers -cells] {
    dict set group [get_full_name $cell] sequential
  }
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
      dict set group [get_full_name [$pin instance]] clock
    }
  }

  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set sram_pins {}
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match fake* $cell]} {
      set kind sram
      lappend sram_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
    } elseif {[dict exists $group $name]} {
      set kind [dict get $group $name]
    } else {
      set kind combinational
    }
    puts $table [join [list $name $cell $kind {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table

  # density in transitions per second, duty as the share of time high
  set table [open $::env(POWER_SRAM_PINS) w]
  puts $table "pin\tdensity_per_s\tduty\torigin"
  foreach pin $sram_pins {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk ce_in we_in rclk wclk ren_in wen_in}} {
      continue
    }
    puts $table [join [list [get_full_name $pin] {*}[get_property $pin activity]] \t]
  }
  close $table
  puts "POWER-INSTANCES $::env(POWER_RUN) written"
}
