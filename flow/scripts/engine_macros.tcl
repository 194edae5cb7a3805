set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# slice pins land on the M5 tracks when columns step by a multiple of the pitch and site
set m5_pitch [[$tech findLayer M5] getPitch]
set a $site_width
set b $m5_pitch
while {$b != 0} {
  set t [expr {$a % $b}]
  set a $b
  set b $t
}
set column_grid [expr {$site_width * $m5_pitch / $a}]

set slice [$db findMaster $::env(SLICE_MASTER)]
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set names {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $slice} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
puts "slices: $names"

set channel [expr {round($::env(CHANNEL_UM) * $dbu)}]
set edge [expr {round($::env(EDGE_CHANNEL_UM) * $dbu)}]
set north_y [expr {(([$die yMax] - $edge - $slice_height) / $row_height) * $row_height}]
set south_y [expr {int(ceil(double($edge) / $row_height)) * $row_height}]

# slices 0 to 3 west to east in the north row, 4 to 7 in the south row, port edges on the spine
for {set i 0} {$i < 8} {incr i} {
  set column [expr {$i % 4}]
  set x [expr {int(ceil(double($edge + $column * ($slice_width + $channel)) / $column_grid)) * $column_grid}]
  if {$i < 4} {
    place_macro -macro_name [lindex $names $i] -orientation R0 -exact \
      -location [list [expr {$x / double($dbu)}] [expr {$north_y / double($dbu)}]]
  } else {
    place_macro -macro_name [lindex $names $i] -orientation MX -exact \
      -location [list [expr {$x / double($dbu)}] [expr {$south_y / double($dbu)}]]
  }
}

foreach name $names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-24s %-5s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
