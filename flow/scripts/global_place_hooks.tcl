# the listed scripts run in order, each on the edits of the ones before
foreach hook_script $::env(GLOBAL_PLACE_SCRIPTS) {
  source $::env(LAYOUT_SCRIPTS)/$hook_script
}
