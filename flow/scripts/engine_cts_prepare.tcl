source $::env(LAYOUT_TOOL_TCL)

# the tree is estimated on M5, where it will be routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# middle of the spine
set spine_bottom [$die yMin]
set spine_top [$die yMax]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(SLICE_MASTER)} {
    continue
  }
  lappend slices [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] == "R0"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {($spine_bottom + $spine_top) / 2}]

# each slice's gate drives its clock pin, and the gate's enable comes from a flop
proc driver_of {iterm} {
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc first_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
}

# gates at the root in the slices' column order, the north row's above the middle,
# and each enable flop beside its gate
set step [expr {round(4.0 * $dbu)}]
set row [expr {round(1.08 * $dbu)}]
set root {}
foreach name [lsort -dictionary $slices] {
  set slice [$block findInst $name]
  set gate [driver_of [$slice findITerm clk]]
  if {$gate == "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 921 "no clock gate drives the clock pin of $name"
  }
  set flop [driver_of [$gate findITerm ENA]]
  set hops 0
  while {$flop != "" && ![[$flop getMaster] isSequential] && $hops < 4} {
    set flop [driver_of [first_input $flop]]
    incr hops
  }
  if {$flop == "" || ![[$flop getMaster] isSequential]} {
    utl::error FLW 922 "no enable flop found for [$gate getName]"
  }

  set column [expr {[lsearch -exact [lsort -dictionary $slices] $name] % 4 - 2}]
  set x [expr {$middle_x + $column * $step}]
  set y [expr {[$slice getOrient] == "R0" ? $middle_y + $row : $middle_y - 2 * $row}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $flop setLocation [expr {$x + [[$gate getMaster] getWidth] + round(0.216 * $dbu)}] $y
  $flop setPlacementStatus PLACED
  lappend root $gate $flop
}
detailed_placement
check_placement

# the tree builder would move each gate to its slice's clock pin, so they stay where they are
foreach inst $root {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%-44s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
