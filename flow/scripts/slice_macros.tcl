set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

# groups by instance path and master
set sram_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(INPUT_BUFFER_PATTERN) [$inst getName]]} {
    set sram_master [$inst getMaster]
  }
}
set inputs {}
set tables {}
set outputs {}
set files {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {$master != $sram_master} {
    lappend files $name
  } elseif {[string match $::env(INPUT_BUFFER_PATTERN) $name]} {
    lappend inputs $name
  } elseif {[string match $::env(CODE_TABLE_PATTERN) $name]} {
    lappend tables $name
  } else {
    lappend outputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set tables [lsort -dictionary $tables]
set outputs [lsort -dictionary $outputs]
set files [lsort -dictionary $files]
puts "input buffer: $inputs"
puts "code tables: $tables"
puts "output buffers: $outputs"
puts "histogram files: $files"
if {[llength $inputs] != 4 || [llength $outputs] != 4 || [llength $tables] != 2 || [llength $files] != 2} {
  utl::error FLW 902 "expected 4 input, 4 output, 2 table and 2 histogram macros"
}

set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set file_master [[$block findInst [lindex $files 0]] getMaster]
set file_width [$file_master getWidth]
set file_height [$file_master getHeight]
set gap [expr {$::env(COLUMN_GAP_UM) * $dbu}]
set top [expr {(([$core yMax] - $sram_height) / $macro_grid) * $macro_grid}]
set step [expr {int(ceil(double($sram_height + $gap) / $macro_grid)) * $macro_grid}]
set middle [expr {[$core xMin] + round(([$core dx] / 2.0) / $site_width) * $site_width}]

# columns of four, pins facing the middle
for {set i 0} {$i < 4} {incr i} {
  set y [expr {($top - $i * $step) / double($dbu)}]
  place_macro -macro_name [lindex $inputs $i] -orientation MY -exact \
    -location [list [expr {[$core xMin] / double($dbu)}] $y]
  place_macro -macro_name [lindex $outputs $i] -orientation R0 -exact \
    -location [list [expr {([$core xMax] - $sram_width) / double($dbu)}] $y]
}

# code tables back to back at the north edge, each histogram file beside its table,
# the two pin edges facing one channel
set shared [expr {round($::env(TABLE_CHANNEL_UM) * $dbu / $site_width) * $site_width}]
set file_west [expr {$middle - $sram_width - $shared - $file_width}]
set file_east [expr {$middle + $sram_width + $shared}]
set file_y [expr {(([$core yMax] - $file_height) / $macro_grid) * $macro_grid / double($dbu)}]
set column_channel [expr {($file_west - [$core xMin] - $sram_width) / double($dbu)}]
if {$column_channel < $::env(PIN_CHANNEL_UM)} {
  utl::error FLW 905 "channel of [format %.2f $column_channel] um between the input buffer column and the histogram file"
}
place_macro -macro_name [lindex $tables 0] -orientation R0 -exact \
  -location [list [expr {($middle - $sram_width) / double($dbu)}] [expr {$top / double($dbu)}]]
place_macro -macro_name [lindex $tables 1] -orientation MY -exact \
  -location [list [expr {$middle / double($dbu)}] [expr {$top / double($dbu)}]]
place_macro -macro_name [lindex $files 0] -orientation MY -exact \
  -location [list [expr {$file_west / double($dbu)}] $file_y]
place_macro -macro_name [lindex $files 1] -orientation R0 -exact \
  -location [list [expr {$file_east / double($dbu)}] $file_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-50s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
