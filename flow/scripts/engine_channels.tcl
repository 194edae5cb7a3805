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
