set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x1 [expr {[$die xMin] / double($dbu)}]
set x2 [expr {[$die xMax] / double($dbu)}]
set middle [expr {($x1 + $x2) / 2.0}]

# clock at the middle of the spine edge
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle [expr {[$die yMin] / double($dbu)}]] \
  -force_to_die_boundary

# input link west of the clock, output link east of it, the rest anywhere on that edge
set inputs {}
set outputs {}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] != "SIGNAL" || $name == "clk"} {
    continue
  }
  if {[string match in_* $name]} {
    lappend inputs $name
  } elseif {[string match out_* $name]} {
    lappend outputs $name
  } else {
    lappend others $name
  }
}
set_io_pin_constraint -pin_names $inputs -region [format "bottom:%.3f-%.3f" [expr {$x1 + 1}] [expr {$middle - 1}]]
set_io_pin_constraint -pin_names $outputs -region [format "bottom:%.3f-%.3f" [expr {$middle + 1}] [expr {$x2 - 1}]]
set_io_pin_constraint -pin_names $others -region bottom:*

source $::env(LAYOUT_SCRIPTS)/frozen_pins.tcl
