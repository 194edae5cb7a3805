set block [ord::get_db_block]

# each bit's live tie and its opposite, found by the cell that reads the live one
set bits [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(REVISION_TIES) $name]} {
    continue
  }
  if {![regexp {g_bit\\?\[(\d+)\\?\]} $name -> bit]} {
    utl::error FLW 911 "revision tie $name has no bit index"
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {[llength $loads]} {
    dict set bits $bit live $inst
    dict set bits $bit load [lindex $loads 0]
  } else {
    dict set bits $bit opposite $inst
  }
}
foreach bit [lsort -integer [dict keys $bits]] {
  foreach role {live opposite load} {
    if {![dict exists $bits $bit $role]} {
      utl::error FLW 912 "revision bit $bit has no $role cell"
    }
  }
}

# sites that fixed cells, and pairs placed before, already hold
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] == "FIRM"} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc revision_free {occupied x_min y_min x_max y_max} {
  foreach box $occupied {
    lassign $box a b c d
    if {$x_min < $c && $a < $x_max && $y_min < $d && $b < $y_max} {
      return 0
    }
  }
  return 1
}

# The pair abuts in the load's row or the nearest free stretch of the rows around it, and
# is locked, so that a metal-only change finds both cells where the tie map puts them.
set rows [$block getRows]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
foreach bit [lsort -integer [dict keys $bits]] {
  set live [dict get $bits $bit live]
  set opposite [dict get $bits $bit opposite]
  lassign [[dict get $bits $bit load] getLocation] load_x load_y
  set live_width [[$live getMaster] getWidth]
  set width [expr {$live_width + [[$opposite getMaster] getWidth]}]
  set near {}
  foreach box $occupied {
    lassign $box a b c d
    if {$c > $load_x - $reach && $a < $load_x + $reach && $d > $load_y - $reach && $b < $load_y + $reach} {
      lappend near $box
    }
  }
  set best ""
  foreach row $rows {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set row_top [expr {$row_y + [$site getHeight]}]
    set dy [expr {abs($row_y - $load_y)}]
    if {$dy > $reach || [$row_box xMax] < $load_x - $reach || [$row_box xMin] > $load_x + $reach} {
      continue
    }
    set origin [$row_box xMin]
    set start [expr {$origin + (($load_x - $origin) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width < $reach} {incr step} {
      if {$best != "" && $step * $site_width + $dy >= [lindex $best 0]} {
        break
      }
      set found 0
      foreach sign {1 -1} {
        set x [expr {$start + $sign * $step * $site_width}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        if {[revision_free $near $x $row_y [expr {$x + $width}] $row_top]} {
          set best [list [expr {abs($x - $load_x) + $dy}] $x $row_y $row_top [$row getOrient]]
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best == ""} {
    utl::error FLW 913 "no free row beside the reader of revision bit $bit"
  }
  lassign $best cost x y top orient
  $live setOrient $orient
  $live setLocation $x $y
  $opposite setOrient $orient
  $opposite setLocation [expr {$x + $live_width}] $y
  $live setPlacementStatus LOCKED
  $opposite setPlacementStatus LOCKED
  lappend occupied [list $x $y [expr {$x + $width}] $top]
  puts [format "revision bit %d: %s and %s at (%.3f, %.3f) um, %.3f um from %s" $bit [$live getName] \
    [$opposite getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}] \
    [[dict get $bits $bit load] getName]]
}
