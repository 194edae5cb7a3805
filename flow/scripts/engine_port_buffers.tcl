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
