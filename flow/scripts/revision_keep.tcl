set block [ord::get_db_block]

# the tie cells of the metal revision and their nets stay as synthesis wrote them, so that
# the floorplan's tie repair neither replaces a tie at its load nor removes the unloaded one
set ties 0
foreach inst [$block getInsts] {
  if {![string match $::env(REVISION_TIES) [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr ties
}
if {$ties != $::env(REVISION_TIE_COUNT)} {
  utl::error FLW 910 "$ties revision tie cells, $::env(REVISION_TIE_COUNT) expected"
}
puts "revision ties: $ties cells kept"
