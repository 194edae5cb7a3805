foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros only; where cells are too small to draw, their density instead
set options [list -display_option {Layers/* false} -display_option {Instances/Physical/* false}]
if {$::env(DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
