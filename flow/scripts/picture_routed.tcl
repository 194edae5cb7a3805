foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set options [list -display_option {Instances/Physical/* false}]
if {[info exists ::env(DISPLAY_OPTIONS)]} {
  foreach option $::env(DISPLAY_OPTIONS) {
    lappend options -display_option $option
  }
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
