set top ""
set out ""
set sdc ""
set parameters {}
set blackboxes {}
set files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top       { set argv [lassign $argv top] }
    -out       { set argv [lassign $argv out] }
    -sdc       { set argv [lassign $argv sdc] }
    -parameter { set argv [lassign $argv value]; lappend parameters $value }
    -blackbox  { set argv [lassign $argv value]; lappend blackboxes $value }
    default    { lappend files $word }
  }
}
file mkdir $out
set_thread_count 3

# SS libraries, LVT first for the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef -library [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# thin cells, barred by the platform to ease routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# scan flops are swapped in after the floorplan, and the x4 flops have no scan twin
set_dont_use {SDF* DFFHQx4_* DFFLQx4_*}

# flops, latches and clock gates stay LVT
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_rtl -top $top -unit_per_file {*}[concat {*}[lmap value $parameters { list -parameter $value }]] {*}[concat {*}[lmap box $blackboxes { list -blackbox $box }]] $files
read_sdc -read_dir /opt/signoff $sdc

# both tie cells of each metal revision bit stay, the unloaded one too, for a later metal-only change
set revision_ties [get_cells -hierarchical -quiet {*u_revision*}]
if {[llength $revision_ties]} {
  set_dont_touch $revision_ties
}

synthesize -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.v
file copy -force $sdc $out/$top.sdc

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt

# cell counts by kind
set cells 0
set flops 0
set gated 0
set gates 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {![string match *_ASAP7_75t_* $name]} { incr macros }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    set clock [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
    foreach pin [get_pins -of_objects $clock] {
      if {[$pin is_driver] && [string match ICG* [get_property [$pin instance] ref_name]]} { incr gated }
    }
  }
}
set report [open $out/counts.txt w]
puts $report "cells $cells"
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "gated_flops $gated"
puts $report [format "gated_flops_pct %.1f" [expr {$flops ? 100.0 * $gated / $flops : 0}]]
puts $report "slvt_cells $slvt"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
