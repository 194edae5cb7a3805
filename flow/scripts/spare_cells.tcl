set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# island contents
set contents {}
set island_width 0
foreach {kind name} $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 931 "no master $name for the spare kind $kind"
  }
  lappend contents $kind $master
  incr island_width [$master getWidth]
}
lassign $::env(SPARE_TIES) low_name high_name
set low_master [$db findMaster $low_name]
set high_master [$db findMaster $high_name]
incr island_width [expr {[$low_master getWidth] + [$high_master getWidth]}]
set reset_master "NULL"
if {[env_var_or_empty SPARE_RESET_FLOP] != ""} {
  set reset_master [$db findMaster $::env(SPARE_RESET_FLOP)]
}

# row pieces, as y, x from, x to, orientation and site width
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the legal spot nearest a point for a row of the given width, as x, y, orientation, distance
proc spare_spot {pieces x y width row_height} {
  set best {}
  foreach piece $pieces {
    lassign $piece row_y x1 x2 orient site
    if {$x2 - $x1 < $width} {
      continue
    }
    set left [expr {min(max($x - $width / 2, $x1), $x2 - $width)}]
    set left [expr {$x1 + (($left - $x1) / $site) * $site}]
    set distance [expr {hypot($left + $width / 2 - $x, $row_y + $row_height / 2 - $y)}]
    if {$best == {} || $distance < [lindex $best 3]} {
      set best [list $left $row_y $orient $distance]
    }
  }
  return $best
}

# grid area: the core, or the spine between the two slice rows
set x1 [$core xMin]
set x2 [$core xMax]
set y1 [$core yMin]
set y2 [$core yMax]
if {$::env(SPARE_AREA) == "spine"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $::env(SLICE_MASTER)} {
      continue
    }
    if {[$inst getOrient] == "R0"} {
      set y2 [expr {min($y2, [[$inst getBBox] yMin])}]
    } else {
      set y1 [expr {max($y1, [[$inst getBBox] yMax])}]
    }
  }
}

# Islands stand on a grid whose every other row is shifted by half a column. A grid point on a
# macro is dropped when no row lies within half a pitch of it.
lassign $::env(SPARE_PITCH_UM) pitch_x pitch_y
set columns [expr {max(1, round(double($x2 - $x1) / ($pitch_x * $dbu)))}]
set grid_rows [expr {max(1, round(double($y2 - $y1) / ($pitch_y * $dbu)))}]
set step_x [expr {double($x2 - $x1) / $columns}]
set step_y [expr {double($y2 - $y1) / $grid_rows}]
set snap_limit [expr {min($step_x, $step_y) / 2}]
set islands {}
for {set j 0} {$j < $grid_rows} {incr j} {
  set y [expr {round($y1 + ($j + 0.5) * $step_y)}]
  set shift [expr {$j % 2 ? 0.0 : 0.5}]
  for {set i 0} {$i + $shift < $columns} {incr i} {
    if {$shift == 0.0 && $i == 0} {
      continue
    }
    set x [expr {round($x1 + ($i + $shift) * $step_x)}]
    set spot [spare_spot $pieces $x $y $island_width $row_height]
    if {$spot != {} && [lindex $spot 3] <= $snap_limit} {
      lappend islands [list [lrange $spot 0 2] 0]
    }
  }
}
set grid_count [llength $islands]

proc spare_centre {island width row_height} {
  lassign [lindex $island 0] x y
  return [list [expr {$x + $width / 2}] [expr {$y + $row_height / 2}]]
}

# placed cells with their centres; spares and physical cells are left out
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the cells that a reset flop must reach: the listed instances and the cells on the listed ports
set near_reset {}
foreach cell $cells {
  set inst [lindex $cell 0]
  foreach pattern [env_var_or_empty SPARE_RESET_NEAR] {
    if {[string match $pattern [$inst getName]]} {
      lappend near_reset $cell
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach pattern [env_var_or_empty SPARE_RESET_PORTS] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend near_reset [list [$iterm getInst] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    break
  }
}

# A cell out of reach gets a reset flop in the island nearest it, or an island of its own
# beside it where none lies within reach.
set reach [expr {$::env(SPARE_REACH_UM) * $dbu}]
set reset_width [expr {$reset_master == "NULL" ? 0 : [$reset_master getWidth]}]
set stranded 0
set skipped {}
if {$reset_master != "NULL"} {
  while 1 {
    set worst {}
    set cell_index -1
    foreach cell $near_reset {
      incr cell_index
      if {$cell_index in $skipped} {
        continue
      }
      lassign $cell inst x y
      set nearest Inf
      foreach island $islands {
        lassign [spare_centre $island $island_width $row_height] island_x island_y
        set distance [expr {hypot($island_x - $x, $island_y - $y)}]
        if {[lindex $island 1] && $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach && ($worst == {} || $nearest > [lindex $worst 0])} {
        set worst [list $nearest $x $y $cell_index]
      }
    }
    if {$worst == {}} {
      break
    }
    lassign $worst - x y worst_index
    set closest -1
    set closest_distance Inf
    set index 0
    foreach island $islands {
      lassign [spare_centre $island $island_width $row_height] island_x island_y
      set distance [expr {hypot($island_x - $x, $island_y - $y)}]
      if {![lindex $island 1] && $distance < $closest_distance} {
        set closest $index
        set closest_distance $distance
      }
      incr index
    }
    if {$closest >= 0 && $closest_distance <= $reach} {
      lset islands $closest 1 1
    } else {
      set island [list [lrange [spare_spot $pieces $x $y [expr {$island_width + $reset_width}] $row_height] 0 2] 1]
      lappend islands $island
      lassign [spare_centre $island $island_width $row_height] island_x island_y
      if {hypot($island_x - $x, $island_y - $y) > $reach} {
        lappend skipped $worst_index
        incr stranded
      }
    }
  }
}

# every other cell out of reach of the grid gets an island beside it
set gaps 0
set nearest {}
foreach cell $cells {
  lassign $cell inst x y
  set best Inf
  foreach island $islands {
    lassign [spare_centre $island $island_width $row_height] island_x island_y
    set best [expr {min($best, hypot($island_x - $x, $island_y - $y))}]
  }
  lappend nearest $best
}
while 1 {
  set worst -1
  set worst_distance $reach
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst < 0} {
    break
  }
  lassign [lindex $cells $worst] - x y
  set island [list [lrange [spare_spot $pieces $x $y $island_width $row_height] 0 2] 0]
  lappend islands $island
  incr gaps
  lassign [spare_centre $island $island_width $row_height] island_x island_y
  set index 0
  foreach cell $cells distance $nearest {
    lassign $cell - x y
    lset nearest $index [expr {min($distance, hypot($island_x - $x, $island_y - $y))}]
    incr index
  }

  # Global placement can leave a cell over a macro, out of reach of every row. Its legal place
  # will lie in a row, so the island at the nearest spot stays and the cell is not chased again.
  if {[lindex $nearest $worst] > $reach} {
    lset nearest $worst 0
    incr stranded
  }
}

# Each spare flop joins the leaf of the register nearest to it, among the core clock's gates
# that drive registers only. Taking the nearest gate instead put some spare flops 20 um from
# the gate's registers, and the slice lost 26 ps of setup after the tree.
proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term != "NULL"} {
        set next [$term getNet]
        break
      }
    }
    set net $next
  }
  return ""
}
set leaves {}
set scan_enable "NULL"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$scan_enable == "NULL" && [string match SDFH* [$master getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
  }
  if {![string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set leaf [[$inst findITerm GCLK] getNet]
  if {$leaf == "NULL" || [spare_clock_port [$inst findITerm CLK]] != $::env(CLOCK_PORT)} {
    continue
  }
  set listed [expr {[env_var_or_empty SPARE_LEAF_GATES] == ""}]
  foreach pattern [env_var_or_empty SPARE_LEAF_GATES] {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  set registers_only 1
  foreach term [$leaf getITerms] {
    set load [[$term getInst] getMaster]
    if {[$term isInputSignal] && ([$load isBlock] || ![$load isSequential])} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal]} {
        lassign [[$term getInst] getLocation] x y
        lappend leaves [list $leaf $x $y]
      }
    }
  }
}
proc spare_leaf {leaves location} {
  lassign $location x y
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
if {$leaves == {} || $scan_enable == "NULL"} {
  utl::error FLW 932 "[llength $leaves] clock gate leaves of $::env(CLOCK_PORT), scan enable $scan_enable"
}

# each island in a row from west to east: the low tie, the cells, the reset flop, the high tie
set number 0
set flops 0
set resets 0
set area 0
foreach island $islands {
  incr number
  set prefix [format spare_%02d $number]
  lassign [lindex $island 0] x y orient

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set kinds [list tielo $low_master]
  foreach {kind master} $contents {
    lappend kinds $kind $master
  }
  if {[lindex $island 1]} {
    lappend kinds reset_flop $reset_master
  }
  lappend kinds tiehi $high_master

  foreach {kind master} $kinds {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$mterm getIoType] == "OUTPUT"} {
        if {$kind == "tielo"} {
          $iterm connect $low
        } elseif {$kind == "tiehi"} {
          $iterm connect $high
        }
        continue
      }
      switch -glob -- $kind/$pin {
        */CLK {$iterm connect [spare_leaf $leaves [$inst getLocation]]}
        */SE {$iterm connect $scan_enable}
        */SI {}
        */RESETN - */SETN - inv_1/* {$iterm connect $high}
        default {$iterm connect $low}
      }
    }

    # the tree builder stops at a flop held with dont_touch, so flops stay free
    if {$kind == "reset_flop"} {
      incr resets
    } elseif {[$master isSequential]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
}
puts [format "spare cells: %d islands (%d on the grid, %d in gaps), %d flops, %d reset flops, %.1f um2, %d cells out of reach of every row" \
  $number $grid_count $gaps $flops $resets [expr {$area / double($dbu * $dbu)}] $stranded]
