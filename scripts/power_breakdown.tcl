# power of every cell of the engine under one activity file, and the part of each register's and
# SRAM's internal power that its clock pins draw
foreach name {POWER_LIB_DIR POWER_ENGINE_NETLIST POWER_ENGINE_SPEF POWER_SLICE_NETLIST POWER_SLICE_SPEF
              POWER_CLOCKS POWER_ACTIVITY POWER_SCOPE POWER_INSTANCES POWER_PINS POWER_CLOCK_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BREAKDOWN-ERROR $name is not set"
    exit 1
  }
}

# typical corner libraries of the three threshold voltages, and the macros
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $::env(POWER_LIB_DIR)/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      puts "BREAKDOWN-ERROR expected one $group $vt TT library, found [llength $files]"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $::env(POWER_LIB_DIR)/fakeram_256x64.lib
read_liberty $::env(POWER_LIB_DIR)/fakeregfile_64x64.lib

read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_ENGINE_NETLIST)
link_design enc_engine

set_cmd_units -time ns
foreach {port period} $::env(POWER_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

read_spef $::env(POWER_ENGINE_SPEF)
set slices [get_cells -filter "ref_name == enc_slice" *]
if {[llength $slices] == 0} {
  puts "BREAKDOWN-ERROR no enc_slice instance in the engine"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

set scene [sta::cmd_scene]
puts "BREAKDOWN-DESIGN [sta::design_power $scene]"

# cells on the clock network, as the timer sees it
set table [open $::env(POWER_CLOCK_CELLS) w]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    puts $table [get_full_name [$pin instance]]
  }
}
close $table

# registers, without the clock gates, and the SRAMs
set clocked {}
foreach cell [all_registers -cells] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend clocked $cell
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
lappend clocked {*}$macros

set power [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set power [get_full_name $inst] [list [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]]
}

# activity of the clock, enable and output pins that the tables quote
set table [open $::env(POWER_PINS) w]
puts $table "pin\tdensity_per_s\tduty\torigin"
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name =~ CLK || lib_pin_name =~ ENA || lib_pin_name =~ GCLK"] {
    puts $table [join [list [get_full_name $pin] {*}[get_property $pin activity]] \t]
  }
}
foreach cell $clocked {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin is_register_clock] || [get_property $pin direction] eq "output" && [string match Q* $name]
        || $name in {clk rclk wclk ce_in we_in ren_in wen_in}} {
      set activity [get_property $pin activity]
      # an output on no net (a spare flop's) has nothing that the simulation could record
      if {[get_property $pin direction] eq "output" && [llength [get_nets -quiet -of_objects $pin]] == 0} {
        set activity [lreplace $activity 2 2 unconnected]
      }
      puts $table [join [list [get_full_name $pin] {*}$activity] \t]
    }
  }
}
close $table

# Every other pin of a register or SRAM is held still, with its duty kept, because the clock pin's
# internal power in the kit depends on the state of the data and output pins. The duties are read
# before any is set, since each read after a change propagates the activity of the whole design.
set held {}
foreach cell $clocked {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {![get_property $pin is_register_clock] && $name ni {clk rclk wclk}} {
      lappend held $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
puts "BREAKDOWN-HELD [expr {[llength $held] / 2}] pins of [llength $clocked] registers and SRAMs"

set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_internal_w"
foreach cell $clocked {
  set name [get_full_name $cell]
  dict lappend power $name [lindex [sta::instance_power $cell $scene] 0]
}
dict for {name values} $power {
  if {[llength $values] == 5} {
    lappend values ""
  }
  puts $table [join [list $name {*}$values] \t]
}
close $table
puts "BREAKDOWN-END [dict size $power] instances"
