source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START).odb
read_sdc $::env(ECO_START).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_CELLS)
source $::env(ECO_ROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_keep_errors

# release cells, kept where they are
set release_insts [$block getInsts]

# release instances by their names as written, before any "$" suffix of synthesis
set ::instance_index [dict create]
foreach inst $release_insts {
  set plain [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0]
  dict lappend ::instance_index $plain $inst
}

proc find_one {name} {
  set found {}
  if {[dict exists $::instance_index $name]} {
    set found [dict get $::instance_index $name]
  }
  if {[llength $found] != 1} {
    utl::error FLW 950 "ECO tap $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# names as the flow keeps them, with the brackets of flattened names escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 951 "ECO tap [$inst getName]/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

# the copy of a signal nearest a point, over the buffers that repair and tree building added
proc nearest_copy {root x y} {
  set best $root
  set best_distance inf
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {$driver != "NULL"} {
      lassign [centre $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $best
}

eco_begin

# where the counter goes: among the read data registers that it feeds
set sum_x 0
set sum_y 0
set data_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_one "u_regs.data_q\[$bit\]"]
  lappend data_flops $flop
  lassign [centre $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set target_x [expr {$sum_x / 32}]
set target_y [expr {$sum_y / 32}]
puts "ECO target: [format {%.2f %.2f} [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]] um"

# the spine's rows beside the register block, where fill gives way to the new cells
set half_width [expr {round($::env(ECO_WINDOW_UM) * $dbu / 2)}]
set spine_low inf
set spine_high -inf
foreach inst $release_insts {
  if {[string match {u_regs.*} [$inst getName]]} {
    lassign [centre $inst] x y
    set spine_low [expr {min($spine_low, $y)}]
    set spine_high [expr {max($spine_high, $y)}]
  }
}
set window [list [expr {$target_x - $half_width}] [expr {round($spine_low)}] [expr {$target_x + $half_width}] [expr {round($spine_high)}]]
puts "ECO window: [lmap value $window { format %.2f [expr {double($value) / $dbu}] }] um"

# taps on release nets, inverted where a register gives only QN
set taps [dict create]
set clock_leaf "NULL"
set clock_distance inf
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]]} {
    continue
  }
  set driver [net_driver $net]
  lassign [centre $driver] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $clock_distance} {
    set clock_leaf $net
    set clock_distance $distance
  }
}
if {$clock_leaf == "NULL"} {
  utl::error FLW 952 "no leaf net of the core clock tree"
}
dict set taps clk $clock_leaf
dict set taps rst_n [nearest_copy [pin_net [find_one u_core_reset.u_select] Y] $target_x $target_y]
dict set taps scan_en [nearest_copy [[$block findBTerm scan_en] getNet] $target_x $target_y]
dict set taps beat_valid_n [pin_net [find_one u_dispatch.beat_valid_q] QN]
dict set taps beat_last_n [pin_net [find_one u_dispatch.beat_last_q] QN]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set taps "beat_keep_n\[$bit\]" [pin_net [find_one "u_dispatch.beat_keep_q\[$bit\]"] QN]
}
dict set taps clear_n [pin_net [find_one u_regs.clear_q] QN]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set taps "address_n\[$bit\]" [pin_net [find_one "u_axil_port.address_q\[$bit\]"] QN]
}
dict set taps write_n [pin_net [find_one u_axil_port.write_q] QN]

# a register far from the window meets its tap through a buffer placed beside it, so that it
# drives no long wire of the patch; fill gives way around each such buffer as well
set boxes [list $window]
set reach [expr {round(2 * $dbu)}]
lassign $window x_min y_min x_max y_max
set tap_buffer_master [$db findMaster $::env(ECO_TAP_BUFFER)]
set tap_buffers {}
foreach port [dict keys $taps] {
  set net [dict get $taps $port]
  set source [net_driver $net]
  if {$source == "NULL" || ![string match SDFH* [[$source getMaster] getName]]} {
    continue
  }
  lassign [centre $source] x y
  if {$x > $x_min - $reach && $x < $x_max + $reach && $y > $y_min - $reach && $y < $y_max + $reach} {
    continue
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $tap_buffer_master "${prefix}_tap_$name"]
  set tapped [odb::dbNet_create $block "${prefix}_tapped_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tapped
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set taps $port $tapped
  lappend tap_buffers $buffer
  lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
puts "ECO taps: [dict size $taps] release nets, [llength $tap_buffers] through buffers beside their registers"

# the read data and response registers take the patched values
set rewired {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [lindex $data_flops $bit]
  dict set taps "data_next\[$bit\]" [pin_net $flop D]
  set net [odb::dbNet_create $block "${prefix}_data_$bit"]
  dict set taps "data_patched\[$bit\]" $net
  lappend rewired [list $flop D $net]
}
set response_flops [list [find_one {u_regs.resp_q[0]}] [find_one {u_regs.resp_q[1]}]]
set response_next [pin_net [lindex $response_flops 0] D]
if {[pin_net [lindex $response_flops 1] D] != $response_next} {
  utl::error FLW 953 "the two response registers take different next values"
}
dict set taps resp_next $response_next
set response_net [odb::dbNet_create $block "${prefix}_resp"]
dict set taps resp_patched $response_net
foreach flop $response_flops {
  lappend rewired [list $flop D $response_net]
}
foreach port $eco_ports {
  if {![dict exists $taps [lindex $port 0]]} {
    utl::error FLW 954 "ECO port [lindex $port 0] has no tap"
  }
}

# cells of the patch; registers take their RTL names and scan twins
set scan_enable [dict get $taps scan_en]
set new_insts {}
set new_flops {}
set nets [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set master_name SDFHx${size}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 955 "no master $master_name"
  }
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
    set inst_name [escaped "u_regs.$name"]
  } else {
    set inst_name "${prefix}_[string trim $name _]"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  dict for {pin net_name} $pins {
    if {[dict exists $taps $net_name]} {
      set net [dict get $taps $net_name]
    } elseif {[dict exists $nets $net_name]} {
      set net [dict get $nets $net_name]
    } else {
      set net [odb::dbNet_create $block "${prefix}_net[string trim $net_name _]"]
      dict set nets $net_name $net
    }
    [$inst findITerm $pin] connect $net
  }
  if {[string match SDFH* $master_name]} {
    [$inst findITerm SE] connect $scan_enable
    lappend new_flops $inst
  }
}
# the gate drives one clock buffer, which drives the new registers, as the tree gives every
# other gate of the engine; built by hand because the release tree is not rebuilt
set gates [lsearch -all -inline -glob [lmap inst $new_insts { $inst getName }] *u_keep_gate*]
if {[llength $gates] != 1} {
  utl::error FLW 957 "the patch holds [llength $gates] clock gates"
}
set gate [$block findInst [lindex $gates 0]]
set gated_net [[$gate findITerm GCLK] getNet]
set clock_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BUFFER)] [escaped "u_regs.u_keep_gate.clkbuf"]]
set buffered_net [odb::dbNet_create $block "${prefix}_gclk"]
foreach term [$gated_net getITerms] {
  if {[$term isInputSignal]} {
    $term disconnect
    $term connect $buffered_net
  }
}
[$clock_buffer findITerm A] connect $gated_net
[$clock_buffer findITerm Y] connect $buffered_net
$gated_net setSigType CLOCK
$buffered_net setSigType CLOCK
lappend new_insts $clock_buffer

foreach change $rewired {
  lassign $change inst pin net
  set term [$inst findITerm $pin]
  $term disconnect
  $term connect $net
}
puts "ECO cells: [llength $new_insts] added, [llength $new_flops] scan flops, [llength $rewired] release pins moved to patched nets"

set new_insts [concat $new_insts $tap_buffers]

# first places: each new cell at the mean of the release pins it meets, then of its placed neighbours
set placed [dict create]
foreach buffer $tap_buffers {
  dict set placed $buffer 1
}
for {set round 0} {$round < 20} {incr round} {
  set progress 0
  foreach inst $new_insts {
    if {[dict exists $placed $inst] || [lsearch -exact $tap_buffers $inst] >= 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour == $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $neighbour] < 0 || [dict exists $placed $neighbour]} {
          lassign [centre $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    lassign $window x_min y_min x_max y_max
    set x [expr {min(max(round(([tcl::mathop::+ {*}$xs] / [llength $xs] + $target_x) / 2), $x_min), $x_max)}]
    set y [expr {min(max(round(([tcl::mathop::+ {*}$ys] / [llength $ys] + $target_y) / 2), $y_min), $y_max)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    incr progress
  }
  if {!$progress} {
    break
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst] && [lsearch -exact $tap_buffers $inst] < 0} {
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
  }
}

# scan: each new flop joins the shortest engine chain at the link nearest to it
proc chain_next {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[[$term getMTerm] getName] == "SI"} {
      return [list [$term getInst] $term]
    }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          set found [chain_next [$out getNet]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set links {}
  while {1} {
    set found [chain_next $net]
    if {![llength $found]} {
      break
    }
    lassign $found inst term
    if {[[$inst getMaster] isBlock]} {
      set links {}
      break
    }
    lappend links [list $inst [$term getNet]]
    set net [pin_net $inst QN]
  }
  if {[llength $links]} {
    lappend chains [list $index $links]
  }
}
if {[llength $chains] == 0} {
  utl::error FLW 956 "no engine scan chain found"
}
set lengths [lmap chain $chains { llength [lindex $chain 1] }]
puts "ECO scan: [llength $chains] engine chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
set chain_lengths [dict create]
foreach chain $chains {
  dict set chain_lengths [lindex $chain 0] [llength [lindex $chain 1]]
}
# each new flop joins one of the shortest chains, at the link nearest to it
set stitched {}
foreach flop $new_flops {
  set shortest [tcl::mathfunc::min {*}[dict values $chain_lengths]]
  lassign [centre $flop] fx fy
  set best ""
  set best_distance inf
  foreach chain $chains {
    lassign $chain index links
    if {[dict get $chain_lengths $index] > $shortest} {
      continue
    }
    foreach link $links {
      lassign [centre [lindex $link 0]] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best_distance} {
        set best [list $index [lindex $link 0] [lindex $link 1]]
        set best_distance $distance
      }
    }
  }
  lassign $best index next_inst si_net
  set next_si [$next_inst findITerm SI]
  $next_si disconnect
  [$flop findITerm SI] connect $si_net
  $next_si connect [pin_net $flop QN]

  # the new flop is now the link into the one that it precedes
  set chain_index [lsearch -index 0 $chains $index]
  set links [lindex $chains $chain_index 1]
  set position [lsearch -exact -index 0 $links $next_inst]
  set links [lreplace $links $position $position [list $flop $si_net] [list $next_inst [pin_net $flop QN]]]
  lset chains $chain_index 1 $links
  dict incr chain_lengths $index
  lappend stitched [format "%s chain %d %.1f um" [$flop getName] $index [expr {double($best_distance) / $dbu}]]
}
set lengths [dict values $chain_lengths]
puts "ECO scan: chains now [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
set report [open $::env(ECO_REPORT_DIR)/scan_insertions.txt w]
puts $report [join $stitched \n]
close $report

# place, route and repair the changed part, then write the database for the final stage
eco_place_and_route $new_insts $release_insts $boxes
write_db $::env(RESULTS_DIR)/6_1_fill.odb
