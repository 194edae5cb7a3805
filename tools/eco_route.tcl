# place, route and repair the cells of a layout ECO with the router's own incremental steps;
# release cells keep their places and sizes, and only the fill inside the window gives way
proc eco_begin {} {
  follow_edits
}

proc eco_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc eco_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

proc eco_place_and_route {new_insts release_insts boxes} {
  set held {}
  set freed 0
  foreach inst $release_insts {
    if {[$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    if {[eco_fill $inst]} {
      lassign [$inst getLocation] x y
      if {[eco_inside $x $y $boxes]} {
        incr freed
        continue
      }
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend held [$inst getName]
  }
  puts "ECO: [llength $held] release cells held, $freed fill cells free in the window, [llength $new_insts] new"

  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "ECO follow_edits: $result"

  # judge on a full extraction, and repair only the new cells and nets
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "ECO extracted: setup %.1f ps, hold %.1f ps" $setup $hold]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  if {$setup < 0 || $hold < 0} {
    set touched [dict create]
    foreach inst $new_insts {
      foreach term [$inst getITerms] {
        if {[$term getNet] != "NULL"} {
          dict set touched [[$term getNet] getName] 1
        }
      }
    }
    set held_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
    repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
    foreach net $held_nets {
      $net setDoNotTouch 0
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    puts [format "ECO repaired: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  }
  global_route -end_incremental

  filler_placement $::env(FILL_CELLS)
  set lost {}
  foreach name $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst == "NULL"} {
      lappend lost $name
      continue
    }
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  if {[llength $lost]} {
    utl::error FLW 960 "ECO lost [llength $lost] release cells, such as [lrange $lost 0 4]"
  }
}

# route the nets of a metal-only change; every cell, fill and taps included, keeps its
# master, place and orientation, so the repair of the routed flow is not run
proc eco_route_metal {} {
  set held {}
  set touch {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend touch $inst
    }
  }
  puts "ECO: [llength $held] placed cells held, no cell added"

  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "ECO follow_edits: $result"
  global_route -end_incremental

  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  puts [format "ECO extracted: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  foreach inst $touch {
    $inst setDoNotTouch 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
