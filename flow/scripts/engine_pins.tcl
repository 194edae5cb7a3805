set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMin] / double($dbu)}]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMin] / double($dbu)}]

# spine between the slice rows
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(SLICE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] == "R0"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_y1 [expr {$spine_bottom / double($dbu)}]
set spine_y2 [expr {$spine_top / double($dbu)}]
set spine_middle [expr {($spine_y1 + $spine_y2) / 2.0}]

# both streams on the south edge, in bus order from west to east, centred
set stream {}
foreach prefix {s_lit_ m_enc_} {
  foreach field {tdata tkeep tlast tvalid tready} {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${prefix}${field}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
        lappend bits [list [expr {$index == "" ? 0 : $index}] [$bterm getName]]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend stream [lindex $bit 1]
    }
  }
}
# Each stream net crosses the south row of slices straight up on M7 between two supply
# straps. Wires side by side there took up to 45 fF from each other, so the pins stand a few
# to a gap between the straps, spread evenly and clear of them, in the gaps nearest the middle.
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] == $m7 && [$wire yMin] <= $spine_bottom && [$wire yMax] >= $spine_bottom} {
        lappend straps [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}]]
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]
set clear $::env(STREAM_STRAP_GAP_UM)
set gaps {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
  set from [expr {[lindex $left 1] + $clear}]
  set to [expr {[lindex $right 0] - $clear}]
  if {$to > $from} {
    lappend gaps [list $from $to]
  }
}
set per_gap $::env(STREAM_PINS_PER_GAP)
set needed [expr {([llength $stream] + $per_gap - 1) / $per_gap}]
if {[llength $gaps] < $needed} {
  error "[llength $gaps] gaps between M7 straps for $needed groups of stream pins"
}
set middle_x [expr {($die_x1 + $die_x2) / 2.0}]
set first 0
foreach gap $gaps {
  if {([lindex $gap 0] + [lindex $gap 1]) / 2.0 < $middle_x} {
    incr first
  }
}
set first [expr {max(0, min([llength $gaps] - $needed, $first - $needed / 2))}]
set index 0
foreach name $stream {
  lassign [lindex $gaps [expr {$first + $index / $per_gap}]] from to
  set x [expr {$from + ($to - $from) * ($index % $per_gap + 0.5) / $per_gap}]
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_y1] -force_to_die_boundary
  incr index
}
puts [format "stream pins in %d gaps between M7 straps, from %.2f to %.2f um" $needed \
  [lindex [lindex $gaps $first] 0] [lindex [lindex $gaps [expr {$first + $needed - 1}]] 1]]

# clock at the spine on the west edge, the rest of the control and test ports beside it;
# each scan output goes to the side edge nearer its driver
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list $die_x1 $spine_middle] -force_to_die_boundary
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] != "SIGNAL" || $name == "clk" || $name in $stream} {
    continue
  }
  set side west
  if {[string match scan_out* $name]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] + [$box xMax] > 2 * $middle} {
          set side east
        }
      }
    }
  }
  lappend $side $name
}
set y1 [expr {max($die_y1, $spine_y1 - $::env(SIDE_PIN_MARGIN_UM))}]
set y2 [expr {min([$die yMax] / double($dbu), $spine_y2 + $::env(SIDE_PIN_MARGIN_UM))}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $y1 $y2]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" $y1 $y2]

source $::env(LAYOUT_SCRIPTS)/frozen_pins.tcl
