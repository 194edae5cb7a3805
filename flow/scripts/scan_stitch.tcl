set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SCAN_OUT_BUFFER) buffer_name buffer_in buffer_out
set buffer_master [$db findMaster $buffer_name]

# the driver of a net, behind the buffers that the flow may have put at a port
proc scan_port_driver {net} {
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# scan ports that nothing uses yet belong to this level's chains
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index]} {
    continue
  }
  set net [$bterm getNet]
  set used 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ($kind == "in" && [$iterm isInputSignal])} {
      set used 1
    }
  }
  set driver [scan_port_driver $net]
  if {$kind == "out" && $driver != "" && [[$driver getMaster] isBlock]} {
    set used 1
  }
  if {$used} {
    continue
  }
  if {$kind == "in"} {
    lappend inputs [list $index $bterm]
  } else {
    lappend outputs [list $index $bterm]
  }
}
set inputs [lsort -integer -index 0 $inputs]
set outputs [lsort -integer -index 0 $outputs]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  utl::error FLW 903 "free scan ports: $chains inputs and [llength $outputs] outputs"
}

# scan flops in a serpentine over bands of the core
set band [expr {round($::env(SCAN_BAND_UM) * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 904 "$count scan flops for $chains chains"
}

# the clock port behind a flop, through gates and buffers
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm != "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A chain starts on a flop of the main clock. The scan inputs have no setup check in
# functional mode, so a chain that began on an axil_clk flop left a core_clk to axil_clk
# crossing without a bound.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  if {[scan_clock_port [lindex $flops $first 2]] == $::env(CLOCK_PORT)} {
    continue
  }
  for {set i [expr {$first + 1}]} {$i <= $last} {incr i} {
    if {[scan_clock_port [lindex $flops $i 2]] == $::env(CLOCK_PORT)} {
      set head [lindex $flops $i]
      lset flops $i [lindex $flops $first]
      lset flops $first $head
      puts "scan stitch: chain $chain starts on [[lindex $head 2] getName]"
      break
    }
  }
  if {[scan_clock_port [lindex $flops $first 2]] != $::env(CLOCK_PORT)} {
    utl::error FLW 905 "chain $chain has no flop of $::env(CLOCK_PORT)"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [[lindex $inputs $chain 1] getNet]

  # each flop shifts from the one before it
  for {set i $first} {$i <= $last} {incr i} {
    set inst [lindex $flops $i 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_shift_[$inst getId]"]
      $output connect $previous
    }
  }

  # the output port loses its tie and gets a buffer from the last flop
  set port_net [[lindex $outputs $chain 1] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set loaded 0
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] != "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      set inputs_of_driver {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
          lappend inputs_of_driver [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs_of_driver {
        set loads 0
        set ties {}
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal]} {
            incr loads
          } elseif {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
            lappend ties [$pin getInst]
          }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
          odb::dbNet_destroy $net
        }
      }
    }
  }
  # the buffer comes after global placement, so it starts beside the last flop
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $port_net
  $buffer setLocation {*}[[lindex $flops $last 2] getLocation]
  $buffer setPlacementStatus PLACED

  # where the flow adds no port buffers, this buffer is the port's own, so timing
  # repair may neither remove nor replace it; elsewhere repair keeps its slew
  if {[info exists ::env(DONT_BUFFER_PORTS)] && $::env(DONT_BUFFER_PORTS)} {
    $buffer setDoNotTouch 1
  }

  set length [expr {$last - $first + 1}]
  lappend lengths $length
  puts $report [format "chain %2d  %-14s %-14s %4d flops  %s .. %s" $chain \
    [[lindex $inputs $chain 1] getName] [[lindex $outputs $chain 1] getName] $length \
    [[lindex $flops $first 2] getName] [[lindex $flops $last 2] getName]]
}
close $report
puts "scan stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
