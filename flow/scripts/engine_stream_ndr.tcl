# The stream pins lie on the south edge, and their nets cross a row of slices on M7, about
# 195 um, to the first cells in the spine. At the least width and spacing, each such wire has
# about 2.4 kOhm and 50 fF, most of it to its neighbours, and an outside BUFx4 then reaches
# the first cell with more than the cells' 320 ps slew. A rule of double width and spacing
# on M5 to M7 roughly halves both.
create_ndr -name stream_wide \
  -width {M5 0.048 M6 0.064 M7 0.064} \
  -spacing {M5 0.048 M6 0.064 M7 0.064}

set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(s_lit_|m_enc_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  assign_ndr -ndr stream_wide -net [$net getName]
  incr count
}
puts "stream nets with the wide rule: $count"
if {$count == 0} {
  error "no stream net found for the wide rule"
}

# In the channels between slices the thin layers are free, and the router took some stream
# nets up a channel on M3 (6 kOhm over 170 um). The channels get no M2 to M4 capacity, so
# that a long run there uses M5 to M7 under the wide rule.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
    set region [list [expr {[lindex $left 1] / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {[lindex $right 0] / double($dbu)}] [expr {[lindex $left 2] / double($dbu)}]]
    foreach layer {M2 M3 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr channels
  }
}
puts "channels between slices closed to M2 to M4: $channels"
if {$channels == 0} {
  error "no channel between slices found"
}
