# both clock pins of a register file on one net
# The tree builder gives rclk and wclk a buffer each below the file's gate, so their arrivals
# drift apart by corner, and a read and a clear of one word on one edge can see the new word.
# The write pin joins the read pin's net, and the write pin's own buffer goes.
set block [ord::get_db_block]
set files {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend files $inst
  }
}
foreach inst $files {
  set read_net [[$inst findITerm rclk] getNet]
  set write_pin [$inst findITerm wclk]
  set write_net [$write_pin getNet]
  if {$read_net eq "NULL" || $write_net eq "NULL"} {
    error "[$inst getName] has an unconnected clock pin"
  }
  if {[$read_net getId] == [$write_net getId]} {
    continue
  }
  $write_pin disconnect
  $write_pin connect $read_net
  set sinks {}
  set driver NULL
  foreach iterm [$write_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0 && $driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set buffer_name [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $write_net
    puts "register file clock: [$inst getName] wclk joins [$read_net getName], $buffer_name removed"
  } else {
    puts "register file clock: [$inst getName] wclk joins [$read_net getName]"
  }
}

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
