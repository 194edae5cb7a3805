# The constraints run at the global level and set variables of their own there, so this script keeps
# its state in procs and in the namespace worst.
namespace eval worst {}

proc worst::emit {args} {
  variable result
  puts $result [join $args \t]
  flush $result
}

proc worst::ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

proc worst::need {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

# The sign-off reads its own copy of a library where it had to change one, and so does this session.
proc worst::read_libraries {platform corner extra copies} {
  set folder $platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      set library [need $folder/asap7sc7p5t_$file]
      if {[file readable $copies$library]} {
        puts "library: $copies$library"
        set library $copies$library
      }
      read_liberty $library
    }
  }
  foreach file $extra { read_liberty [need $file] }
}

proc worst::read_parasitics {file} {
  set spef [open [need $file]]
  set divider ""
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[regexp {^\*D_NET} $line]} break
  }
  close $spef
  if {$divider eq ""} { error "$file has no DIVIDER line" }
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# A driver without parasitics is allowed only where its net has no load.
proc worst::check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the report of report_parasitic_annotation"
  }
  set loaded {}
  set section ""
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ partially} $name]} { set section partial; continue }
    if {[regexp {^Found \d+ unannotated} $name]} { set section unannotated; continue }
    if {$name eq "" || $section ne "unannotated"} continue
    set pin [sta::find_pin [string map {\\ {}} $name]]
    if {$pin eq "NULL"} {
      set port [get_ports -quiet [string map {\\ {}} $name]]
      if {$port eq ""} { error "report_parasitic_annotation names $name, which is no pin or port" }
      set pin [sta::get_port_pin $port]
    }
    set net [$pin net]
    if {$net eq "NULL"} continue
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $iterator finish
  }
  puts "parasitics: $unannotated drivers unannotated, [llength $loaded] of them with loads; $partial partially annotated"
  emit annotation $unannotated [llength $loaded] $partial
  if {[llength $loaded] || $partial} {
    error "[llength $loaded] loaded drivers have no parasitics and $partial have them in part, such as [lrange $loaded 0 4]"
  }
}

proc worst::read_constraints {files mode corner role} {
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(WORST_ROOT)
  foreach file $files {
    if {[catch { uplevel #0 [list source [need $file]] } message]} {
      cd $here
      error "$file: $message"
    }
  }
  cd $here
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  if {![llength [all_clocks]]} { error "the constraints define no clock" }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc worst::instance {pin} {
  set at [string last / $pin]
  expr {$at < 0 ? "" : [string range $pin 0 $at-1]}
}

# One path of a full_clock_expanded report: its lines in order, as {kind increment time name cell}.
proc worst::read_paths {text} {
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      if {[dict size $path]} { lappend paths $path }
      set path [dict create start $name end "" group "" section arrival arrival {} required {} \
                  arrival_time "" required_time "" slack ""]
      continue
    }
    if {![dict size $path]} continue
    set section [dict get $path section]
    if {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
      dict set path group [string trim $name]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      dict set path slack $value
      dict set path section done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      if {$section eq "arrival"} {
        dict set path arrival_time $value
        dict set path section required
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> value]} {
      if {$section eq "required"} {
        dict set path required_time $value
        dict set path section summary
      }
    } elseif {[regexp {^\s*\(.*\)\s*$|^Path Type:|^\s*Delay\s+Time\s+Description\s*$} $line]} {
      continue
    } elseif {$section in {arrival required}} {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> increment time name cell]} {
        dict lappend path $section [list pin $increment $time $name $cell]
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(\S.*?)\s*$} $line -> increment time name]} {
        dict lappend path $section [list label $increment $time $name ""]
      } elseif {[string trim $line] ne "" && ![regexp {^-+$} [string trim $line]]} {
        error "unread line in the path to [dict get $path end]: $line"
      }
    }
  }
  if {[dict size $path]} { lappend paths $path }
  return $paths
}

# Splits a path into launch latency, cell, wire and outside delay, and the clock skew between capture and launch.
# The result: slack, depth, data, cell, wire and outside delay, skew, path group, startpoint and end pin.
proc worst::measure {path side} {
  set start [dict get $path start]
  set lines [dict get $path arrival]
  foreach key {arrival_time required_time slack} {
    if {[dict get $path $key] eq ""} { error "the path to [dict get $path end] has no $key" }
  }

  # launch clock
  set edge 0.0
  set first 0
  set item [lindex $lines 0]
  if {[lindex $item 0] eq "label" && [regexp {^clock \S+ \((rise|fall) edge\)$} [lindex $item 3]]} {
    set edge [lindex $item 2]
  }
  set data -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    lassign [lindex $lines $index] kind increment time name
    if {$kind eq "label" && $name eq "input external delay"} {
      set data $index
      break
    }
    if {$kind eq "pin" && [instance $name] eq $start} {
      set data [expr {$index + 1}]
      break
    }
  }
  if {$data < 0} { error "cannot find where the data path to [dict get $path end] starts at $start" }
  set latency [expr {$data > 0 ? [lindex $lines $data-1 2] - $edge : 0.0}]

  # data path
  set cell 0.0
  set wire 0.0
  set outside 0.0
  set depth 0
  set previous [expr {$data > 0 ? [lindex $lines $data-1 3] : ""}]
  foreach item [lrange $lines $data end] {
    lassign $item kind increment time name type
    if {$kind eq "label"} {
      if {$name ni {"input external delay"}} { error "unexpected '$name' in the data path to [dict get $path end]" }
      set outside [expr {$outside + $increment}]
    } elseif {$type eq "in"} {
      set outside [expr {$outside + $increment}]
    } elseif {[instance $name] ne "" && [instance $name] eq [instance $previous]} {
      set cell [expr {$cell + $increment}]
      if {[instance $name] ne $start} { incr depth }
    } else {
      set wire [expr {$wire + $increment}]
    }
    set previous $name
  }
  set total [expr {$edge + $latency + $cell + $wire + $outside}]
  if {abs($total - [dict get $path arrival_time]) > 0.02} {
    error "the pieces of the path to [dict get $path end] add up to $total ps, not [dict get $path arrival_time]"
  }

  # capture clock
  set required 0.0
  set target ""
  set capture ""
  set pessimism 0.0
  foreach item [dict get $path required] {
    lassign $item kind increment time name
    set required [expr {$required + $increment}]
    if {$kind eq "label" && [regexp {^clock \S+ \((rise|fall) edge\)$} $name]} { set target $time }
    if {$kind eq "label" && $name eq "clock reconvergence pessimism"} { set pessimism $increment }
    if {$kind eq "pin"} { set capture $time }
  }
  if {abs($required - [dict get $path required_time]) > 0.02} {
    error "the required time of the path to [dict get $path end] adds up to $required ps, not [dict get $path required_time]"
  }
  set slack [expr {$side eq "max" ? [dict get $path required_time] - [dict get $path arrival_time]
                                   : [dict get $path arrival_time] - [dict get $path required_time]}]
  if {abs($slack - [dict get $path slack]) > 0.02} {
    error "the path to [dict get $path end] reports slack [dict get $path slack] ps against $slack"
  }
  # a bound that ignores clock latency has no capture clock, and so no skew
  if {$target eq "" || $capture eq ""} {
    set skew -
  } else {
    set skew [format %.2f [expr {$capture - $target + $pessimism - $latency}]]
  }
  # the endpoint's pin, where the report names only its instance
  set end [lindex [lsearch -all -inline -index 0 $lines pin] end 3]
  list [format %.2f [dict get $path slack]] $depth [format %.2f [expr {$cell + $wire}]] [format %.2f $cell] \
    [format %.2f $wire] [format %.2f $outside] $skew [dict get $path group] $start $end
}

proc worst::report {side word count paths} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields input_pin -digits 4
  set text [sta::redirect_string_end]
  puts $paths "$word\n[string trimright $text]\n"

  set found [read_paths $text]
  if {[llength $found] < $count} { error "[llength $found] $word paths reported, $count asked for" }
  set found [lmap pair [lsort -real -index 0 [lmap path $found { list [dict get $path slack] $path }]] { lindex $pair 1 }]
  set worst [ps [sta::worst_slack_cmd $side]]
  if {abs([dict get [lindex $found 0] slack] - $worst) > 0.02} {
    error "the worst $word path reads [dict get [lindex $found 0] slack] ps, the timer's worst slack is $worst ps"
  }
  emit worst $word $worst
  set rank 0
  foreach path [lrange $found 0 $count-1] {
    incr rank
    emit path $word $rank {*}[measure $path $side]
  }
}

proc worst::main {} {
  foreach name {WORST_TOP WORST_MODE WORST_CORNER WORST_ROLE WORST_ROOT WORST_PLATFORM WORST_COPIES WORST_DEF WORST_LEFS
                WORST_SPEF WORST_SDC WORST_RESULT WORST_PATHS WORST_COUNT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  set extra [expr {[info exists ::env(WORST_LIBS)] ? $::env(WORST_LIBS) : ""}]
  read_libraries $::env(WORST_PLATFORM) $::env(WORST_CORNER) $extra $::env(WORST_COPIES)

  # layout
  foreach file $::env(WORST_LEFS) { read_lef [need $file] }
  read_def [need $::env(WORST_DEF)]
  set block [ord::get_db_block]
  if {[$block getName] ne $::env(WORST_TOP)} { error "the layout is of [$block getName], not $::env(WORST_TOP)" }
  set missing {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL" && [[[sta::sta_to_db_inst $instance] getMaster] getType] in {CORE BLOCK}} {
      lappend missing [get_full_name $instance]
    }
  }
  if {[llength $missing]} { error "[llength $missing] instances have no library cell, such as [lrange $missing 0 4]" }

  # parasitics and constraints
  puts "parasitics: $::env(WORST_SPEF)"
  read_parasitics $::env(WORST_SPEF)
  check_annotation
  read_constraints $::env(WORST_SDC) $::env(WORST_MODE) $::env(WORST_CORNER) $::env(WORST_ROLE)
  # The arrivals that at_mean_arrival asked for keep each net's reduced model, so the parasitics are read again.
  read_parasitics $::env(WORST_SPEF)

  variable paths
  report max setup $::env(WORST_COUNT) $paths
  report min hold $::env(WORST_COUNT) $paths
  emit done
}

if {[catch {
  set worst::result [open $::env(WORST_RESULT) w]
  set worst::paths [open $::env(WORST_PATHS) w]
  worst::main
  close $worst::result
  close $worst::paths
} message]} {
  puts "Error: $message"
  exit 1
}
