source $::env(LAYOUT_TOOL_TCL)

# the tree is estimated on M5, where it will be routed
set_wire_rc -clock -layer M5

# an input that meets logic gets a buffer of its own at the pin, which repairs keep
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] == $::env(CLOCK_PORT)} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name port_buffer -net_name [$bterm getName]_buffered]
    set_dont_touch $buffer
    puts "port buffer on [$bterm getName]"
  }
}
