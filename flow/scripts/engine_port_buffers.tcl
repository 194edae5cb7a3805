# The input buffers that global placement puts at the ports are the ports' own: timing repair
# may rebuffer behind them, but neither removes nor replaces them, or a port can end up
# meeting logic directly (s_lit_tvalid did).
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "input port buffers kept: $kept"

# Each stream port's own cell stands in the spine's lowest rows, straight above its pin, so
# that the net crosses the slice row as one M7 wire. Global placement puts them where the
# logic pulls, up to 130 um aside, and the detour broke the slew budget. Output drivers are
# set to a size that drives the crossing and kept, so that repair neither moves nor drops them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [[$block getDieArea] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(SLICE_MASTER) && [$inst getOrient] != "R0"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= $spine_bottom} {
    lappend rows [list $row_y $row_x [$row getOrient] [[$row getSite] getWidth]]
  }
}
set rows [lrange [lsort -integer -index 0 $rows] 0 $::env(STREAM_CELL_ROWS)-1]
if {[llength $rows] < $::env(STREAM_CELL_ROWS)} {
  error "the spine has fewer than $::env(STREAM_CELL_ROWS) rows"
}

set cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_lit_|m_enc_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {([$bterm getIoType] == "INPUT" && [$iterm isInputSignal] && [string match BUF* [$master getName]]) ||
        ([$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal])} {
      lappend found [$iterm getInst]
    }
  }
  # timing-driven placement may have taken an input's buffer out
  if {[llength $found] == 0 && [$bterm getIoType] == "INPUT"} {
    insert_buffer -buffer_cell $::env(STREAM_INPUT_BUFFER) -net [$net getName] \
      -buffer_name stream_input -net_name stream_input
    set found [[lindex [[$bterm getNet] getITerms] 0] getInst]
  }
  if {[llength $found] != 1} {
    error "[$bterm getName] has [llength $found] port cells"
  }
  set inst [lindex $found 0]
  if {[$bterm getIoType] == "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(STREAM_OUTPUT_BUFFER)]
  }
  $inst setDoNotTouch 1
  set box [$bterm getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
}

set index 0
foreach cell [lsort -integer -index 0 $cells] {
  lassign $cell pin_x inst
  lassign [lindex $rows [expr {$index % [llength $rows]}]] row_y row_x orient site
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site)) * $site}]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  incr index
}
puts "stream port cells above their pins: $index"
