add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bump rows, as the sign-off sources give them: centred on the die, a bump pitch apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set bump_pitch $::env(BUMP_PITCH_UM)
set bump_rows [expr {int(($core_y2 - $core_y1) / $bump_pitch) + 1}]
set first_row [expr {$die_middle - ($bump_rows - 1) / 2.0 * $bump_pitch}]

# rails and M5, M6 straps for the spine cells, M7 straps, and an M8 and M9 mesh.
# M8 and M9 carry only supply and may not be wider than 2 um, so they are many straps.
# M8 pairs every 5 um spread the current across the 100 um between a rail's bump columns;
# a VDD and a VSS strap lie 0.5 um either side of each bump row, so that a bump's current
# leaves the M9 strap under it at once
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.864
# M7 carries the current down to the slices' M6 pins: pairs every 10.8 um left the engine's
# drop at 2.2%; 0.6 um pairs every 3.6 um bring it to 1.6%
add_pdn_stripe -grid core -layer M7 -width 0.6 -spacing 1.2 -pitch 3.6 -offset 2.16
set m8_pitch [expr {$bump_pitch / 10.0}]
set m8_offset [expr {fmod($first_row - 1.25 - $core_y1 + 10 * $m8_pitch, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset

# M9 under the bump columns, VDD and VSS in alternate columns: a bundle of eleven straps,
# 4 um apart, whose middle strap lies under the bumps' centres (the grid builder drops
# straps that stand 1.4 um apart)
foreach step {-5 -4 -3 -2 -1 0 1 2 3 4 5} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch - 1.6}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$::env(BUMP_OFFSET_UM) + 4.0 * $step}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M7 straps land on the slices' M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $::env(SLICE_MASTER) \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
