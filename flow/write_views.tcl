source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session: with several loaded, every view would get the slow
# clock-to-output. The SDC is read without its driving cell, which
# write_timing_model would otherwise count into every arc.
set view_corner $::env(CORNERS)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
set views $::env(WORK_HOME)/[expr {[info exists ::env(VIEW_SET)] ? $::env(VIEW_SET) : "views"}]
file mkdir $views

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(SDC_FILE)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  $views/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
