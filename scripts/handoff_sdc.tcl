# usage: tclsh scripts/handoff_sdc.tcl --top MODULE --sdc FILE --mode MODE --netlist FILE --timing DIR --out DIR

proc fail {text} {
  puts stderr "Error: $text"
  exit 1
}

proc option {name} {
  global argv
  set at [lsearch -exact $argv $name]
  if {$at < 0 || $at + 1 >= [llength $argv]} { fail "missing option $name" }
  lindex $argv $at+1
}

set top [option --top]
set sdc [option --sdc]
set mode [option --mode]
set netlist [option --netlist]
set timing [option --timing]
set out [option --out]

# ports of the top module, each bus bit apart
proc read_ports {netlist top} {
  set handle [open $netlist]
  set inside 0
  set ports {}
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*module\s+([^\s(]+)} $line -> name] && $name eq $top} { set inside 1 }
      continue
    }
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);} $line -> direction range high low names]} continue
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$range eq ""} {
        dict set ports $name [list $direction {}]
      } else {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits $bit }
        dict set ports $name [list $direction $bits]
      }
    }
  }
  close $handle
  if {!$inside} { fail "$netlist holds no module $top" }
  if {![dict size $ports]} { fail "module $top in $netlist declares no ports" }
  return $ports
}

# the register that sign-off took for each clock's mean arrival at each corner
set corners {SS TT FF}
set chosen {}
set latencies {}
foreach corner $corners {
  set file $timing/$mode/$corner/sta.tsv
  if {![file readable $file]} { fail "no sign-off timing of mode $mode at $corner: cannot read $file" }
  set sinks {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set row [split $line \t]
    switch -- [lindex $row 0] {
      sink { dict set sinks [lindex $row 1] [lindex $row 2] [lindex $row 3] }
      reference { dict set chosen [lindex $row 1] $corner [lindex $row 2] }
    }
  }
  close $handle
  dict for {clock entry} $chosen {
    if {![dict exists $entry $corner]} continue
    set pin [dict get $entry $corner]
    if {![dict exists $sinks $clock $pin] || ![string is double -strict [dict get $sinks $clock $pin]]} {
      fail "$file: reference pin $pin of $clock has no clock latency"
    }
    dict set latencies $clock $corner [dict get $sinks $clock $pin]
  }
}
set ports [read_ports $netlist $top]

# objects of the evaluated constraints, kept by handle: {kind members text}
set objects {}
set handles 0
proc object {kind members text} {
  global objects handles
  set handle @[incr handles]
  dict set objects $handle [list $kind $members $text]
  return $handle
}

proc words {list} {
  if {[llength $list] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $list 0]]} { return [lindex $list 0] }
  foreach name $list {
    if {[regexp {[\s{}\\]} $name]} { error "cannot write the name '$name' between braces" }
  }
  return "{[join $list { }]}"
}

# port bits in order; a whole bus is written as NAME[*]
proc port_text {bits} {
  global ports
  set seen {}
  set names {}
  foreach bit $bits { dict set seen $bit 1 }
  foreach bit $bits {
    if {[regexp {^(.+)\[(\d+)\]$} $bit -> base index] && [dict exists $ports $base]} {
      set whole 1
      foreach other [lindex [dict get $ports $base] 1] { if {![dict exists $seen $base\[$other\]]} { set whole 0; break } }
      if {$whole} {
        if {"$base\[*\]" ni $names} { lappend names "$base\[*\]" }
        continue
      }
    }
    lappend names $bit
  }
  return "\[get_ports [words $names]\]"
}

proc port_bits {direction} {
  global ports
  set bits {}
  dict for {name entry} $ports {
    lassign $entry side indices
    if {$direction ne "" && $side ne $direction} continue
    if {![llength $indices]} { lappend bits $name } else { foreach index $indices { lappend bits $name\[$index\] } }
  }
  return $bits
}

proc get_ports_stub {args} {
  global ports
  set patterns [lindex $args end]
  if {[llength $args] != 1} { error "get_ports takes one list of patterns here: $args" }
  set bits {}
  foreach pattern $patterns {
    set found {}
    dict for {name entry} $ports {
      set indices [lindex $entry 1]
      if {![llength $indices]} {
        if {[string match $pattern $name]} { lappend found $name }
        continue
      }
      foreach index $indices {
        if {[string match $pattern $name] || [string match $pattern $name\[$index\]]} { lappend found $name\[$index\] }
      }
    }
    if {![llength $found]} { error "get_ports $pattern matches no port of the netlist" }
    foreach bit $found { if {$bit ni $bits} { lappend bits $bit } }
  }
  object ports $bits [port_text $bits]
}

proc all_ports_stub {direction} {
  object ports [port_bits $direction] "\[all_${direction}s\]"
}

proc delete_from_list_stub {list remove} {
  global objects
  foreach handle [list $list $remove] {
    if {![dict exists $objects $handle] || [lindex [dict get $objects $handle] 0] ne "ports"} {
      error "delete_from_list is written here only for port lists"
    }
  }
  set gone [lindex [dict get $objects $remove] 1]
  set bits [lmap bit [lindex [dict get $objects $list] 1] { if {$bit in $gone} continue; set bit }]
  object ports $bits [port_text $bits]
}

set clocks {}
proc get_clocks_stub {args} {
  global clocks
  if {[llength $args] != 1} { error "get_clocks takes one list of patterns here: $args" }
  set names {}
  foreach pattern [lindex $args 0] {
    set found [lsearch -all -inline -glob $clocks $pattern]
    if {![llength $found]} { error "get_clocks $pattern matches no clock created above it" }
    foreach name $found { if {$name ni $names} { lappend names $name } }
  }
  object clocks $names "\[get_clocks [words $names]\]"
}

proc query_stub {command args} {
  object $command {} "\[$command [join [lmap word $args { words $word }]]\]"
}

# each SDC line is written with its objects in place
set lines {}
proc render {word} {
  global objects
  if {[dict exists $objects $word]} { return [lindex [dict get $objects $word] 2] }
  if {[regexp {^-?[A-Za-z0-9_.]+$} $word]} { return $word }
  return [list $word]
}
proc emit_stub {command args} {
  global lines clocks
  if {$command eq "create_clock"} {
    set at [lsearch -exact $args -name]
    if {$at < 0} { error "create_clock needs -name here" }
    lappend clocks [lindex $args $at+1]
  }
  lappend lines [join [concat $command [lmap word $args { render $word }]]]
  return ""
}

# the reference pin and its comment are filled in for each corner after the evaluation
set budgeted {}
proc at_mean_arrival_stub {clock} {
  global lines budgeted chosen corners
  foreach corner $corners {
    if {![dict exists $chosen $clock $corner]} { error "at_mean_arrival $clock: sign-off took no reference register at $corner" }
  }
  if {$clock ni $budgeted} { lappend budgeted $clock }
  lappend lines "\x01comment $clock\x01"
  list -clock $clock -reference_pin [object pins {} "\x01reference $clock\x01"]
}

proc source_stub {file} {
  if {[file tail $file] ne "sdc.tcl" || [file tail [file dirname $file]] ne "signoff"} {
    error "source $file: only the sign-off helper can be sourced here"
  }
  return ""
}

set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_operating_conditions set_units}

# one evaluation in a fresh interpreter, in which only the branch that sign-off takes is written
proc flatten {sdc mode corner} {
  global commands lines objects clocks handles
  set lines {}
  set clocks {}
  set child [interp create]
  foreach command $commands { $child alias $command emit_stub $command }
  $child alias get_ports get_ports_stub
  $child alias get_clocks get_clocks_stub
  foreach command {get_pins get_cells get_nets get_lib_cells} { $child alias $command query_stub $command }
  $child alias all_inputs all_ports_stub input
  $child alias all_outputs all_ports_stub output
  $child alias delete_from_list delete_from_list_stub
  $child alias at_mean_arrival at_mean_arrival_stub
  $child alias source source_stub
  foreach command {mean_clock_arrival all_registers all_clocks} {
    $child alias $command error "$command gives no fixed constraint"
  }
  set role [dict get {SS slow TT typical FF fast} $corner]
  $child eval [list array set ::env [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role]]
  $child eval [list set ::SIGNOFF_MODE $mode]
  $child eval [list set ::SIGNOFF_CORNER $corner]
  $child eval [list set ::SIGNOFF_ROLE $role]

  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[catch { walk $child $text } message]} { fail "$sdc: $message" }
  interp delete $child

  # no blank line at the start or end, and never two in a row
  set result {}
  foreach line $lines {
    if {$line eq "" && ([llength $result] == 0 || [lindex $result end] eq "")} continue
    lappend result $line
  }
  while {[llength $result] && [lindex $result end] eq ""} { set result [lrange $result 0 end-1] }
  return $result
}

proc walk {child text} {
  global lines
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} { lappend lines ""; continue }
      if {[string index $trimmed 0] eq "#"} { lappend lines $trimmed; continue }
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*if\s} $command]} {
      set words [lrange $command 1 end]
      while {[llength $words]} {
        if {[lindex $words 0] eq "else"} { walk $child [lindex $words 1]; break }
        set condition [lindex $words 0]
        set body [lindex $words [expr {[lindex $words 1] eq "then" ? 2 : 1}]]
        if {[$child eval [list expr $condition]]} { walk $child $body; break }
        set words [lrange $words [expr {[lindex $words 1] eq "then" ? 3 : 2}] end]
        if {[lindex $words 0] eq "elseif"} { set words [lrange $words 1 end] }
      }
    } elseif {[catch { $child eval $command } message]} {
      error "line $number: $message"
    }
    set command ""
  }
  if {$command ne ""} { error "incomplete command at the end" }
}

# the corners may differ in reference pins only
set text {}
foreach corner $corners {
  set flat [flatten $sdc $mode $corner]
  if {$text ne "" && $flat ne $text} { fail "$sdc gives other constraints at $corner than at [lindex $corners 0]" }
  set text $flat
}

file mkdir $out
set written {}
foreach corner $corners {
  set map {}
  foreach clock $budgeted {
    set pin [dict get $chosen $clock $corner]
    set latency [format %.3f [expr {[dict get $latencies $clock $corner] * 1000}]]
    lappend map "\x01comment $clock\x01" \
      "# at $corner sign-off counts $clock budgets from $pin, the register nearest the mean clock arrival ($latency ps)"
    lappend map "\x01reference $clock\x01" "\[get_pins [words [list $pin]]\]"
  }
  set body [string map $map [join $text \n]]
  if {[string first \x01 $body] >= 0} { fail "$sdc: a reference pin was left unresolved at $corner" }

  set file $out/${top}_${mode}_$corner.sdc
  set handle [open $file.new w]
  puts $handle "# generated by scripts/handoff_sdc.tcl from $sdc, as sign-off read it in mode $mode at $corner; do not edit"
  puts $handle "# for the $corner corner only: sign-off takes the reference register of the port budgets anew at each"
  puts $handle "# corner, and a timer keeps one reference pin for each port and clock edge, so the SS, TT and FF files"
  puts $handle "# differ only in their reference pins"
  puts $handle "# times in ps and capacitances in fF, as in the ASAP7 libraries"
  puts $handle "set_units -time ps -capacitance fF"
  puts $handle ""
  puts $handle $body
  puts $handle ""
  puts $handle "# sign-off times the routed clock trees with on-chip variation"
  puts $handle "set_propagated_clock \[all_clocks\]"
  puts $handle "set_operating_conditions -analysis_type on_chip_variation"
  close $handle
  lappend written $file
}
foreach file $written { file rename -force $file.new $file }
puts "wrote [join [lmap file $written { file tail $file }] {, }] ([llength $text] lines from $sdc;\
  reference pins of [join $budgeted {, }])"
