foreach script $::env(GLOBAL_PLACE_SCRIPTS) {
  source $::env(LAYOUT_SCRIPTS)/$script
}
