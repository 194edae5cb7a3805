set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(MACRO_ROWS_HALO_X) + $::env(PIN_KEEPOUT_UM)) * $dbu)}]

# keep-out in front of the pin edge of every macro
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set count [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distance [dict create \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    dict incr count [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  }
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0] {
    west {
      set x2 $x1
      set x1 [expr {$x1 - $reach}]
    }
    east {
      set x1 $x2
      set x2 [expr {$x2 + $reach}]
    }
    south {
      set y2 $y1
      set y1 [expr {$y1 - $reach}]
    }
    north {
      set y1 $y2
      set y2 [expr {$y2 + $reach}]
    }
  }
  lappend keepouts [list $x1 $y1 $x2 $y2]
}

# narrow channels between macros, and between a macro and the core edge, stay free for routing
if {$::env(CHANNEL_CUT_UM) > 0} {
  set limit [expr {round($::env(CHANNEL_CUT_UM) * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach box $boxes {
    set west [$core xMin]
    set east [$core xMax]
    set south [$core yMin]
    set north [$core yMax]
    foreach other $boxes {
      if {$other == $box} {
        continue
      }
      if {[$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} {
        if {[$other xMax] <= [$box xMin]} {
          set west [expr {max($west, [$other xMax])}]
        }
        if {[$other xMin] >= [$box xMax]} {
          set east [expr {min($east, [$other xMin])}]
        }
      }
      if {[$other xMax] > [$box xMin] && [$other xMin] < [$box xMax]} {
        if {[$other yMax] <= [$box yMin]} {
          set south [expr {max($south, [$other yMax])}]
        }
        if {[$other yMin] >= [$box yMax]} {
          set north [expr {min($north, [$other yMin])}]
        }
      }
    }
    if {[$box xMin] - $west <= $limit} {
      lappend keepouts [list $west [$box yMin] [$box xMin] [$box yMax]]
    }
    if {$east - [$box xMax] <= $limit} {
      lappend keepouts [list [$box xMax] [$box yMin] $east [$box yMax]]
    }

    # strips along the core edge take the corners beside the channels as well
    if {[$box yMin] - $south <= $limit} {
      lappend keepouts [list [expr {[$box xMin] - $limit}] $south [expr {[$box xMax] + $limit}] [$box yMin]]
    }
    if {$north - [$box yMax] <= $limit} {
      lappend keepouts [list [expr {[$box xMin] - $limit}] [$box yMax] [expr {[$box xMax] + $limit}] $north]
    }
  }
}

# rows are cut there before the taps go in, so that each piece gets its own end caps
foreach keepout $keepouts {
  lassign $keepout x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    set sites [$row getSiteCount]
    lassign [$row getOrigin] x y
    set west_sites [expr {max(0, ($x1 - $x) / $spacing)}]
    set east_start [expr {min($sites, int(ceil(double($x2 - $x) / $spacing)))}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $spacing
    }
    if {$east_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $east_start * $spacing}] $y $orient $direction \
        [expr {$sites - $east_start}] $spacing
    }
  }
}

tapcell -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
