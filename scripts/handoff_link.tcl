# run by scripts/handoff_views.sh

proc need {file} {
  if {![file readable $file]} { error "cannot read $file" }
  return $file
}

set failures 0
proc verdict {passed text} {
  global failures
  puts "[expr {$passed ? {pass} : {FAIL}}]  $text"
  if {!$passed} { incr failures }
}

foreach lef $::env(LINK_LEFS) { read_lef [need $lef] }
foreach library $::env(LINK_LIBS) { read_liberty [need $library] }
read_verilog [need $::env(LINK_NETLIST)]
link_design $::env(LINK_TOP)

# masters and timing models
set block [ord::get_db_block]
set missing {}
set unmodelled {}
set masters {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {$master eq "NULL"} { lappend missing [$instance getName]; continue }
  dict incr masters [$master getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} continue
  if {[get_lib_cells -quiet */$name] eq ""} { lappend unmodelled $name }
}
verdict [expr {![llength $missing]}] "[llength [$block getInsts]] instances of [dict size $masters] masters, [llength $missing] without a master"
verdict [expr {![llength $unmodelled]}] "[llength $unmodelled] masters without a Liberty cell[expr {[llength $unmodelled] ? " ([lrange $unmodelled 0 4])" : ""}]"

# slice blocks
set macro $::env(LINK_MACRO)
set wanted $::env(LINK_COUNT)
set master [[ord::get_db] findMaster $macro]
set count [expr {[dict exists $masters $macro] ? [dict get $masters $macro] : 0}]
verdict [expr {$master ne "NULL" && [$master isBlock] && $count == $wanted}] \
  "$count instances of the block $macro, $wanted expected"

# slice pins in its LEF and Liberty
set physical {}
if {$master ne "NULL"} {
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { lappend physical [$terminal getName] }
  }
}
set physical [lsort $physical]
set logical [lsort [lmap pin [get_lib_pins -quiet */$macro/*] { get_name $pin }]]
set logical [lsort -unique [lmap name $logical { regsub {\[\d+\]$} $name {} }]]
set physical_buses [lsort -unique [lmap name $physical { regsub {\[\d+\]$} $name {} }]]
verdict [expr {[llength $physical] && $physical_buses eq $logical}] \
  "$macro: [llength $physical] signal pins in the LEF, Liberty ports [expr {$physical_buses eq $logical ? {the same} : {different}}]"

# the netlist's own connections, read from its text, because the link drops a pin that the LEF lacks
set handle [open $::env(LINK_NETLIST)]
set text [read $handle]
close $handle
set connected {}
set instances 0
foreach {statement ports} [regexp -all -inline -lineanchor "^\\s*$macro\\s+\\S+\\s+\\((\[^;\]*)\\);" $text] {
  incr instances
  foreach {match name} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(} $ports] {
    if {$name ni $connected} { lappend connected $name }
  }
}
set absent [lmap name $connected { if {$name in $physical_buses} continue; set name }]
verdict [expr {$instances == $wanted && [llength $connected] && ![llength $absent]}] \
  "$instances $macro instances in the netlist connect [llength $connected] ports, [llength $absent] of them missing from its LEF[expr {[llength $absent] ? " ([lrange $absent 0 4])" : ""}]"

puts "link: [expr {5 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
