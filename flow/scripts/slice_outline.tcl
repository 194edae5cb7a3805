set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set row_height [$site getHeight]
set site_width [$site getWidth]

# macros stand on a grid of rows and M4 pitches, so that their pins meet M4 tracks
set m4_pitch [[$tech findLayer M4] getPitch]
set a $row_height
set b $m4_pitch
while {$b != 0} {
  set t [expr {$a % $b}]
  set a $b
  set b $t
}
set macro_grid [expr {$row_height * $m4_pitch / $a}]

# area of the scan netlist
set cell_area 0
set macro_area 0
set sram_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area $area
    if {[string match $::env(INPUT_BUFFER_PATTERN) [$inst getName]]} {
      set sram_height [$master getHeight]
    }
  } else {
    incr cell_area $area
  }
}
if {$sram_height == 0} {
  utl::error FLW 901 "no input buffer macro matches $::env(INPUT_BUFFER_PATTERN)"
}

# height from the input buffer column and the south band
set margin [expr {round($::env(CORE_MARGIN_UM) * $dbu / $row_height) * $row_height}]
set column_step [expr {int(ceil(double($sram_height + $::env(COLUMN_GAP_UM) * $dbu) / $macro_grid)) * $macro_grid}]
set height [expr {3 * $column_step + $sram_height + $::env(SOUTH_BAND_UM) * $dbu}]
set height [expr {int(ceil(double($height) / $row_height)) * $row_height}]

# the top macro must end less than a row below the core edge
while {($margin + $height - $sram_height) % $macro_grid >= $row_height} {
  incr height $row_height
}

# width from the utilization, taps included
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight]}]
set rows [expr {$height / $row_height}]

# rows cut by the north macro pairs get two more end caps
set cut_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ([string match $::env(CODE_TABLE_PATTERN) [$inst getName]] || [$master getHeight] != $sram_height)} {
    incr cut_rows [expr {int(ceil(double([$master getHeight]) / $row_height))}]
  }
}
# the tap cells come about one per four tap distances of row
set width [expr {100 * $dbu}]
for {set step 0} {$step < 5} {incr step} {
  set taps [expr {int($rows * (double($width) / (4 * $::env(TAP_DISTANCE_UM) * $dbu) + 2)) + $cut_rows}]
  set total [expr {double($cell_area) + $macro_area + $taps * $tap_area}]
  set width [expr {$total / ($::env(TARGET_UTILIZATION) * $height)}]
}
set width [expr {int(ceil($width / $site_width)) * $site_width}]

# the outline is frozen, so a netlist that has grown keeps the core's width and raises
# its utilization instead
if {[info exists ::env(FROZEN_CORE_WIDTH_UM)] && $::env(FROZEN_CORE_WIDTH_UM) ne ""} {
  set width [expr {round($::env(FROZEN_CORE_WIDTH_UM) * $dbu)}]
}

set core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
  [expr {($margin + $width) / double($dbu)}] [expr {($margin + $height) / double($dbu)}]]
set die_area [list 0 0 [expr {(2 * $margin + $width) / double($dbu)}] [expr {(2 * $margin + $height) / double($dbu)}]]
set ::env(CORE_AREA) $core_area
set ::env(DIE_AREA) $die_area

set utilization [expr {100.0 * $total / (double($width) * $height)}]
set summary [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps about %d (%.1f um2), utilization %.2f%%" \
  [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [lindex $die_area 2] [lindex $die_area 3] \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] $taps \
  [expr {$taps * $tap_area / double($dbu * $dbu)}] $utilization]
puts $summary
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/outline.txt w]
puts $out $summary
puts $out "DIE_AREA = $die_area"
puts $out "CORE_AREA = $core_area"
close $out
