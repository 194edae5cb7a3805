# The channels between slices carry no wires on M2 to M4. A stream net whose pin lies near a
# channel otherwise runs up it on M3, about 190 um at 6 kOhm, instead of crossing the slice
# row on M7 like its neighbours.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(SLICE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set channels 0
dict for {bottom slices} $rows {
  set slices [lsort -integer -index 0 $slices]
  foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    foreach layer {M2 M3 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [lindex $left 1] $bottom [lindex $right 0] [lindex $left 2]
    }
    incr channels
  }
}
puts "channels between slices closed to M2 to M4: $channels"
if {$channels == 0} {
  error "no channel between slices found"
}

# Where the streams cross the south row, an M7 wire on the track next to a supply strap took
# up to 45 fF from it and broke the slew limit (367 ps on s_lit_tdata[43]). Signal wires
# there keep STREAM_STRAP_GAP_UM from every M7 strap; the stream pins sit in the gaps between.
set gap [expr {round($::env(STREAM_STRAP_GAP_UM) * $dbu)}]
set west [[$block getDieArea] xMax]
set east [[$block getDieArea] xMin]
foreach bterm [$block getBTerms] {
  if {[regexp {^(s_lit_|m_enc_)} [$bterm getName]]} {
    set box [$bterm getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
}
set margin [expr {round(10.0 * $dbu)}]
set west [expr {$west - $margin}]
set east [expr {$east + $margin}]
set south [[$block getDieArea] yMin]
set south_row [dict get $rows [lindex [lsort -integer [dict keys $rows]] 0]]
set north [lindex [lindex $south_row 0] 2]
set m7 [$tech findLayer M7]
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] != $m7} {
        continue
      }
      if {[$wire xMax] < $west || [$wire xMin] > $east || [$wire yMin] > $north || [$wire yMax] < $south} {
        continue
      }
      set bottom [expr {max($south, [$wire yMin])}]
      set top [expr {min($north, [$wire yMax])}]
      odb::dbObstruction_create $block $m7 [expr {[$wire xMin] - $gap}] $bottom [$wire xMin] $top
      odb::dbObstruction_create $block $m7 [$wire xMax] $bottom [expr {[$wire xMax] + $gap}] $top
      incr kept
    }
  }
}
puts "M7 straps with a signal gap across the stream crossing: $kept"
if {$kept == 0} {
  error "no M7 strap found across the stream crossing"
}


# The router still laid the few wires of a gap on adjacent tracks, and an input wire between
# two neighbours took 45 fF behind the outside BUFx4 (368 ps). Output wires fared the same
# behind their BUFx12f (351 ps on m_enc_tdata[184] with three pins to a gap). A fence of one
# track's width between neighbouring stream pins of a gap, over the slice row, keeps each
# wire in a lane of its own.
set fence [$m7 getWidth]
set row_bottom [lindex [lsort -integer [dict keys $rows]] 0]
set pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(s_lit_|m_enc_)} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set pins [lsort -integer $pins]
set fences 0
foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
  if {$right - $left > round($::env(STREAM_FENCE_REACH_UM) * $dbu)} {
    continue
  }
  set middle [expr {($left + $right) / 2}]
  odb::dbObstruction_create $block $m7 [expr {$middle - $fence / 2}] $row_bottom [expr {$middle + $fence / 2}] $north
  incr fences
}
puts "M7 fences between stream wires: $fences"
if {$fences == 0} {
  error "no fence between stream wires"
}

# Global routing's reserve on M7 left the fenced lanes no room, and it sent output nets round
# through the spine; over the slices M5 and M6 would carry a crossing at twice the resistance.
# Across the stream crossing only M7 is open, and M7 keeps all its tracks.
set_global_routing_layer_adjustment M7 0.0
set inset [expr {round(2.0 * $dbu)}]
foreach layer {M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $west [expr {$row_bottom + $inset}] $east [expr {$north - $inset}]
}
