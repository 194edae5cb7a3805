source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START).odb
read_sdc $::env(ECO_START).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_ROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bit $::env(REVISION_BIT)

# the bit's tie pair, the live one by its loads
set pair {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(REVISION_TIES) $name] && [regexp "g_bit\\\\?\\\[$bit\\\\?\\\]" $name]} {
    lappend pair $inst
  }
}
if {[llength $pair] != 2} {
  utl::error FLW 970 "revision bit $bit has [llength $pair] tie cells"
}
set live ""
set opposite ""
foreach inst $pair {
  set output [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }] 0]
  set readers [lmap term [[$output getNet] getITerms] { if {[$term isInputSignal]} { set term } else { continue } }]
  if {[llength $readers]} {
    set live $inst
    set live_net [$output getNet]
    set reader_pins $readers
  } else {
    set opposite $inst
    set opposite_net [$output getNet]
  }
}
if {$live == "" || $opposite == ""} {
  utl::error FLW 971 "revision bit $bit has no live and unloaded tie"
}

# the spare gate of the chosen kind nearest the bit's reader
lassign [[[lindex $reader_pins 0] getInst] getLocation] reader_x reader_y
set spare ""
set best inf
foreach inst [$block getInsts] {
  if {![string match "spare_*_$::env(REVISION_SPARE_KIND)" [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $reader_x) + abs($y - $reader_y)}]
  if {$distance < $best} {
    set best $distance
    set spare $inst
  }
}
if {$spare == ""} {
  utl::error FLW 972 "no spare_*_$::env(REVISION_SPARE_KIND) cell"
}
puts [format "revision bit %d: %s to %s through %s, %.2f um from the reader" $bit [$live getName] \
  [$opposite getName] [$spare getName] [expr {double($best) / $dbu}]]

eco_begin

# The reader leaves the live tie and takes the opposite one through the spare gate, whose
# input leaves the island's tie net; the live tie stays in place, unloaded.
# dont_touch held the spare, the ties and their nets through the flow, and is set again after
set held [list $spare $live $opposite]
set held_nets [list $live_net $opposite_net [[$spare findITerm $::env(REVISION_SPARE_INPUT)] getNet]]
foreach object [concat $held $held_nets] {
  $object setDoNotTouch 0
}
set spare_input [$spare findITerm $::env(REVISION_SPARE_INPUT)]
set spare_output [$spare findITerm $::env(REVISION_SPARE_OUTPUT)]
$spare_input disconnect
$spare_input connect $opposite_net
set flipped [odb::dbNet_create $block "revision_$bit"]
$spare_output connect $flipped
foreach term $reader_pins {
  $term disconnect
  $term connect $flipped
}
foreach net [list $live_net $opposite_net $flipped] {
  puts "revision net [$net getName]: [llength [$net getITerms]] pins"
}
foreach object [concat $held $held_nets [list $flipped]] {
  $object setDoNotTouch 1
}

eco_route_metal

write_db $::env(RESULTS_DIR)/6_1_fill.odb
