# Every signal pin goes where the frozen pin order puts it. The placer's constraints above
# only decide pins that the table lacks, and there must be none.
set block [ord::get_db_block]
set table [open $::env(FROZEN_PINS)]
set frozen {}
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string match "edge,*" $line] || $line == ""} {
    continue
  }
  lassign [split $line ,] edge order name direction layer x y
  if {[$block findBTerm $name] == "NULL"} {
    error "frozen pin $name is not a port of [$block getName]"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend frozen $name
}
close $table

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "SIGNAL" && [$bterm getName] ni $frozen} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] signal ports have no frozen place, such as [lrange $missing 0 4]"
}
puts "frozen pins placed: [llength $frozen]"
