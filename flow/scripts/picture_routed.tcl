foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(WIDTH) -display_option {Instances/Physical/* false} $::env(IMAGE)
