# The store head registers, held FIRM beside the east edge through global
# placement (global_place_pre.tcl), are released for legalization and the
# placer's moves after it.
foreach inst $::head_registers {
  $inst setPlacementStatus PLACED
}
puts "store head: [llength $::head_registers] registers released"

source $::env(FLOW_DIR)/scan_stitch.tcl
