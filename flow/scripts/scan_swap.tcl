set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# take every rising-edge flop apart from the excluded ones
set flops {}
set excluded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set match 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set match 1
    }
  }
  if {$match} {
    incr excluded
  } else {
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    lappend flops [list $inst $name SDFHx${size}_ASAP7_75t_$vt $nets]
  }
}

# the scan twin keeps the name and nets; a new instance because the pin sets differ
set skipped 0
foreach flop $flops {
  lassign $flop inst name master_name nets
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    incr skipped
    continue
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "scan swap: [expr {[llength $flops] - $skipped}] flops replaced, $skipped without a scan twin, $excluded excluded"

# inferred clock gates come with SE tied low; open them in shift as well
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
set old_nets [dict create]
foreach gate $gates {
  set enable_pin [$gate findITerm SE]
  set old_net [$enable_pin getNet]
  if {$old_net == $scan_enable} {
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr moved
  if {$old_net != "NULL"} {
    dict set old_nets [$old_net getName] $old_net
  }
}

# drop tie cells and nets that no longer drive anything
set ties_removed 0
dict for {name net} $old_nets {
  set sinks 0
  set ties {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend ties [$term getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr ties_removed
    }
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $moved clock gates moved onto scan_en, $ties_removed tie cells removed"
