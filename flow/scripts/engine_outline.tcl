set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

set slice [$db findMaster $::env(SLICE_MASTER)]
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set slices 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master == $slice} {
    incr slices
  } elseif {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr cell_area [expr {[$scan getWidth] * [$scan getHeight]}]
  } else {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
if {$slices != 8} {
  utl::error FLW 911 "expected 8 instances of $::env(SLICE_MASTER), found $slices"
}

# two rows of four slices around the spine
set channel [expr {round($::env(CHANNEL_UM) * $dbu)}]
set edge [expr {round($::env(EDGE_CHANNEL_UM) * $dbu)}]
set spine [expr {round($::env(SPINE_UM) * $dbu)}]
set width [expr {4 * $slice_width + 3 * $channel + 2 * $edge}]
set height [expr {2 * $slice_height + $spine + 2 * $edge}]
set width [expr {int(ceil(double($width) / $site_width)) * $site_width}]
set height [expr {int(ceil(double($height) / $row_height)) * $row_height}]
set margin [expr {round($::env(CORE_MARGIN_UM) * $dbu / $row_height) * $row_height}]

set ::env(DIE_AREA) [list 0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
set ::env(CORE_AREA) [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
  [expr {($width - $margin) / double($dbu)}] [expr {($height - $margin) / double($dbu)}]]

set free [expr {double($width) * $height - 8.0 * $slice_width * $slice_height}]
set summary [format "outline: die %.3f x %.3f um, slices %.3f x %.3f um, spine %.2f um, own cells %.1f um2 (%.1f%% of the area between slices)" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  [expr {$slice_width / double($dbu)}] [expr {$slice_height / double($dbu)}] \
  [expr {$spine / double($dbu)}] [expr {$cell_area / double($dbu * $dbu)}] [expr {100.0 * $cell_area / $free}]]
puts $summary
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/outline.txt w]
puts $out $summary
puts $out "DIE_AREA = $::env(DIE_AREA)"
puts $out "CORE_AREA = $::env(CORE_AREA)"
close $out

# the metal revision's ties, before tie repair
source $::env(LAYOUT_SCRIPTS)/revision_keep.tcl
