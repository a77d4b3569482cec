# The store head registers and their data-pin gates, held FIRM beside the east
# edge through global placement (global_place_pre.tcl), are released for
# legalization and the placer's moves after it, and the enable trees for
# resizing and repair.
foreach inst [concat $::head_registers $::head_drivers] {
  $inst setPlacementStatus PLACED
}
unset_dont_touch [get_cells $::head_tree_buffers]
unset_dont_touch [get_nets $::head_tree_nets]
puts "store head: [llength $::head_registers] registers, [llength $::head_drivers] gates and [llength $::head_tree_buffers] enable buffers released"

source $::env(FLOW_DIR)/scan_stitch.tcl
