# The constraints run at the global level and set variables of their own there, so this script keeps
# its state in procs and in the namespace flat.
namespace eval flat {}

proc flat::emit {args} {
  variable result
  puts $result [join $args \t]
  flush $result
}

proc flat::ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc flat::need {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

proc flat::read_libraries {platform corner} {
  set folder $platform/lib/NLDM
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty [need $folder/asap7sc7p5t_$file]
    }
  }
  read_liberty [need $folder/fakeram_256x64.lib]
  read_liberty [need $folder/fakeregfile_64x64.lib]
}

proc flat::read_parasitics {} {
  variable slices
  read_spef [need $::env(FLAT_ENGINE_SPEF)]
  foreach path [dict keys $slices] {
    read_spef -path $path [need $::env(FLAT_SLICE_SPEF)]
  }
}

# A driver without parasitics is allowed only where its net has no load, as on unread inputs and unused CON pins.
proc flat::check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the report of report_parasitic_annotation"
  }
  set loaded {}
  set unloaded 0
  set section ""
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ partially unannotated drivers} $name]} { set section partial; continue }
    if {[regexp {^Found \d+ unannotated drivers} $name]} { set section unannotated; continue }
    if {$name eq "" || $section ne "unannotated"} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_pin [string map {\\ {}} $name]] }
    if {$pin eq "NULL"} {
      set port [get_ports -quiet [string map {\\ {}} $name]]
      if {$port eq ""} { error "report_parasitic_annotation names $name, which is no pin or port" }
      set pin [sta::get_port_pin $port]
    }
    set loads 0
    set net [$pin net]
    if {$net ne "NULL"} {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
      }
      $iterator finish
    }
    if {$loads} { lappend loaded $name } else { incr unloaded }
  }
  puts "parasitics: $unannotated drivers unannotated, $unloaded of them without load; $partial partially annotated"
  emit annotation $unannotated $unloaded $partial [llength $loaded]
  if {[llength $loaded] || $partial} {
    error "[llength $loaded] drivers of loaded nets have no parasitics and $partial have them in part, such as [lrange $loaded 0 4]"
  }
  if {$unannotated != $unloaded} { error "counted $unloaded unloaded drivers of $unannotated unannotated" }
}

proc flat::block {name} {
  variable slices
  set at [string first / $name]
  if {$at > 0 && [dict exists $slices [string range $name 0 $at-1]]} { return [string range $name 0 $at-1] }
  return engine
}

proc flat::outside_slices {pins} {
  lmap pin $pins { if {[block [get_full_name $pin]] ne "engine"} continue; set pin }
}

# The engine's sign-off sees each slice as a macro, whose registers do not count toward the mean clock
# arrival of at_mean_arrival. Registers inside the slices are hidden from it here for the same port budgets.
proc flat::read_constraints {file mode budgets} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  if {$budgets eq "engine"} {
    rename ::all_registers ::flat::all_registers_import
    rename ::sta::all_registers ::sta::flat_all_registers
    proc ::all_registers {args} { ::flat::outside_slices [::sta::flat_all_registers {*}$args] }
    proc ::sta::all_registers {args} { ::flat::outside_slices [::sta::flat_all_registers {*}$args] }
  } elseif {$budgets ne "all"} {
    error "FLAT_BUDGET_REGISTERS is engine or all, not $budgets"
  }
  puts "constraints: [need $file] with SIGNOFF_MODE=$mode, budgets from the registers of the $budgets"
  puts "begin constraints"
  set here [pwd]
  cd $::env(FLAT_ROOT)
  set failed [catch { uplevel #0 [list source $file] } message]
  cd $here
  if {$budgets eq "engine"} {
    rename ::all_registers {}
    rename ::sta::all_registers {}
    rename ::sta::flat_all_registers ::sta::all_registers
    rename ::flat::all_registers_import ::all_registers
  }
  if {$failed} { error "$file: $message" }
  set_propagated_clock [all_clocks]
  puts "end constraints"
  if {![llength [all_clocks]]} { error "the constraints define no clock" }
  foreach clock [all_clocks] { emit clock [get_name $clock] [ps [$clock period]] }
}

# worst path of each endpoint, by where it runs: engine, slice (all in one slice) or crossing
proc flat::classify {side} {
  variable inside
  variable outside
  set stats {}
  foreach group {engine slice crossing} { dict set stats $group [dict create count 0 failing 0 total 0.0 worst {} worst_end {}] }
  set inside($side) {}
  set outside($side) {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    # the pins of a path include its clock path, which is left out
    set pins [[$end path] pins]
    set first [lsearch -exact $pins [get_property $end startpoint]]
    set last [lsearch -exact $pins [$end pin]]
    if {$first < 0 || $last < 0} { error "the path to [get_full_name [$end pin]] lacks its own ends" }
    set blocks {}
    foreach pin [lrange $pins [expr {min($first, $last)}] [expr {max($first, $last)}]] {
      dict set blocks [block [get_full_name $pin]] 1
    }
    set blocks [dict keys $blocks]
    if {[llength $blocks] > 1} {
      set group crossing
    } elseif {$blocks eq "engine"} {
      set group engine
    } else {
      set group slice
    }
    set slack [$end slack]
    dict with stats $group {
      incr count
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
    }
    set name [get_full_name [$end pin]]
    if {$group eq "slice"} {
      lappend inside($side) [list $name $slack]
    } else {
      lappend outside($side) [list $name $slack $group]
    }
    if {$group eq "crossing" || $slack < 0} {
      emit end $side $group [ps $slack] [get_full_name [get_property $end startpoint]] $name
    }
  }
  return $stats
}

proc flat::report_groups {side word expected} {
  variable paths
  set counted 0
  set empty {}
  set overall {}
  dict for {group values} [classify $side] {
    dict with values {
      incr counted $failing
      if {$worst eq ""} {
        lappend empty $group
        puts [format "%-5s %-8s %7d endpoints" $word $group $count]
        emit class $word $group $count 0 - - - -
        continue
      }
      if {$overall eq "" || $worst < [$overall slack]} { set overall $worst_end }
      set from [get_full_name [get_property $worst_end startpoint]]
      set to [get_full_name [$worst_end pin]]
      puts [format "%-5s %-8s %7d endpoints, %6d failing, worst %9s ps, total %10s ps, %s -> %s" \
              $word $group $count $failing [ps $worst] [ps $total] $from $to]
      emit class $word $group $count $failing [ps $worst] [ps $total] $from $to
      with_output_to_variable text { sta::report_path_end $worst_end }
      puts $paths "worst $word path, $group\n[string trimright $text]\n"
    }
  }
  if {$counted != $expected} { error "$counted failing $word endpoints found by path, $expected by the timer" }
  if {[llength $empty]} { error "no $word endpoint found in: $empty" }
  if {$overall ne ""} {
    puts "worst $word path"
    sta::report_path_end $overall
  }
}

# sign-off's slack by endpoint, in ps, from its sta.tsv
proc flat::read_facts {file internal} {
  if {![file readable $file]} { error "cannot read $file" }
  set facts [open $file]
  set found [dict create max {} min {}]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role port slack endpoint startpoint
    if {$internal && ($port || [string first / $startpoint] < 0)} continue
    dict set found $side $endpoint [expr {$slack * 1000.0}]
  }
  close $facts
  if {![dict size [dict get $found min]]} { error "$file holds no slack" }
  return $found
}

proc flat::compare {label other word items known {strip 0}} {
  set flat_worst {}
  set other_worst {}
  set differences {}
  foreach item $items {
    set name [lindex $item 0]
    set slack [sta::time_sta_ui [lindex $item 1]]
    if {$strip} { set name [string range $name [string first / $name]+1 end] }
    if {![dict exists $known $name]} continue
    set known_slack [dict get $known $name]
    if {$flat_worst eq "" || $slack < $flat_worst} { set flat_worst $slack }
    if {$other_worst eq "" || $known_slack < $other_worst} { set other_worst $known_slack }
    lappend differences [list [expr {$slack - $known_slack}] $known_slack [lindex $item 0]]
  }
  if {![llength $differences]} {
    puts "$word $label: no endpoint to compare"
    emit compare $label $word all 0 - - - - - -
    return
  }
  puts [format "%s %s: worst %.2f ps flat, %.2f ps %s" $word $label $flat_worst $other_worst $other]
  # all endpoints, then the hundred nearest to failing in the other timing
  set nearest [lrange [lsort -real -index 1 $differences] 0 99]
  foreach {set chosen} [list all $differences nearest $nearest] {
    set chosen [lsort -real -index 0 $chosen]
    set count [llength $chosen]
    set values [lmap item $chosen { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set median [lindex $values [expr {$count / 2}]]
    set least [lindex $chosen 0]
    puts [format "  flat minus %s, %s %d endpoints: least %.2f, median %.2f, mean %.2f, most %.2f ps; least at %s" \
            $other $set $count [lindex $least 0] $median $mean [lindex $values end] [lindex $least 2]]
    emit compare $label $word $set $count [format %.2f $flat_worst] [format %.2f $other_worst] \
      [format %.2f [lindex $least 0]] [format %.2f $median] [format %.2f $mean] [format %.2f [lindex $values end]]
  }
}

proc flat::main {} {
  variable slices
  variable inside
  variable outside
  foreach name {FLAT_MODE FLAT_CORNER FLAT_ROOT FLAT_PLATFORM FLAT_ENGINE_NETLIST FLAT_SLICE_NETLIST FLAT_ENGINE_SPEF
                FLAT_SLICE_SPEF FLAT_SDC FLAT_RESULT FLAT_PATHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set budgets [expr {[info exists ::env(FLAT_BUDGET_REGISTERS)] ? $::env(FLAT_BUDGET_REGISTERS) : "engine"}]

  read_libraries $::env(FLAT_PLATFORM) $corner

  # netlists
  read_verilog [need $::env(FLAT_ENGINE_NETLIST)]
  read_verilog [need $::env(FLAT_SLICE_NETLIST)]
  link_design enc_engine
  set slices {}
  foreach instance [get_cells * -filter "ref_name == enc_slice"] {
    if {[$instance is_leaf]} { error "[get_full_name $instance] is linked as a leaf cell, not as the slice netlist" }
    dict set slices [get_full_name $instance] $instance
  }
  if {![dict size $slices]} { error "enc_engine holds no enc_slice instance" }
  puts "slices: [dict keys $slices]"
  set missing {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} { lappend missing [get_full_name $instance] }
  }
  if {[llength $missing]} { error "[llength $missing] instances have no library cell, such as [lrange $missing 0 4]" }

  # parasitics
  puts "engine parasitics: $::env(FLAT_ENGINE_SPEF)"
  puts "slice parasitics: $::env(FLAT_SLICE_SPEF)"
  read_parasitics
  check_annotation

  # constraints
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_constraints $::env(FLAT_SDC) $mode $budgets
  # The arrivals that at_mean_arrival asked for keep each net's reduced model, so the parasitics are read again.
  read_parasitics

  # totals
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  set total_setup [sta::total_negative_slack_cmd max]
  set total_hold [sta::total_negative_slack_cmd min]
  set failing_setup [sta::endpoint_violation_count max]
  set failing_hold [sta::endpoint_violation_count min]
  puts "setup: worst [ps $worst_setup] ps, total [ps $total_setup] ps, $failing_setup failing endpoints"
  puts "hold: worst [ps $worst_hold] ps, total [ps $total_hold] ps, $failing_hold failing endpoints"

  report_groups max setup $failing_setup
  report_groups min hold $failing_hold
  emit result $mode $corner [ps $worst_setup] [ps $total_setup] [ps $worst_hold] [ps $total_hold] $failing_setup $failing_hold

  # the slice alone against flat, endpoint by endpoint
  if {[info exists ::env(FLAT_SLICE_FACTS)] && $::env(FLAT_SLICE_FACTS) ne ""} {
    set alone [read_facts $::env(FLAT_SLICE_FACTS) 1]
    foreach {side word} {max setup min hold} {
      compare "inside a slice" alone $word $inside($side) [dict get $alone $side] 1
    }
  } else {
    puts "hold inside a slice: no timing of the slice alone, flat only"
  }

  # The engine's sign-off times the slices by their Liberty views. Its endpoints in the engine are
  # compared by where their flat worst path runs.
  if {[info exists ::env(FLAT_ENGINE_FACTS)] && $::env(FLAT_ENGINE_FACTS) ne ""} {
    set views [read_facts $::env(FLAT_ENGINE_FACTS) 0]
    foreach {side word} {max setup min hold} {
      foreach group {engine crossing} {
        set items [lmap item $outside($side) { if {[lindex $item 2] ne $group} continue; set item }]
        compare "$group endpoints of the engine" sign-off $word $items [dict get $views $side]
      }
    }
  } else {
    puts "engine endpoints: no sign-off timing of the engine, flat only"
  }
  emit done
}

if {[catch {
  set flat::result [open $::env(FLAT_RESULT) w]
  set flat::paths [open $::env(FLAT_PATHS) w]
  flat::main
  close $flat::result
  close $flat::paths
} message]} {
  puts "Error: $message"
  exit 1
}
