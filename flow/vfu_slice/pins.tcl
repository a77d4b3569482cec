source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]

# segments
# Every pin is on the north edge. Lane i owns bits 32i+31:32i of wr_data and
# rd_data, so each lane's data pins sit in its quarter of the edge, load and
# store bits interleaved. The operation word, clock, reset and scan take a
# middle segment between lanes 1 and 2, with the clock at its centre.
set middle_width $::env(SLICE_MIDDLE_PINS_UM)
set lane_width [expr {($die_width - $middle_width) / 4}]
set middle_left [expr {$die_left + 2 * $lane_width}]
set middle_right [expr {$middle_left + $middle_width}]
set centre [expr {($middle_left + $middle_right) / 2}]

# lane data
foreach lane {0 1 2 3} {
  set left [expr {$die_left + $lane * $lane_width + ($lane >= 2 ? $middle_width : 0)}]
  set names {}
  set low [expr {32 * $lane}]
  set high [expr {32 * $lane + 31}]
  foreach load [bus_bits wr_data $low $high] store [bus_bits rd_data $low $high] {
    lappend names $load $store
  }
  spread_pins $names north $left [expr {$left + $lane_width}]
}

# operation word and controls
set operation [ports_matching op_*]
set half [expr {[llength $operation] / 2}]
set west_controls [concat [lrange $operation 0 [expr {$half - 1}]] rst_n scan_en scan_mode [bus_bits scan_in 0 7]]
set east_controls [concat [bus_bits scan_out 0 7] [lrange $operation $half end]]

spread_pins $west_controls north $middle_left [expr {$centre - 0.5}]
spread_pins clk north [expr {$centre - 0.5}] [expr {$centre + 0.5}]
spread_pins $east_controls north [expr {$centre + 0.5}] $middle_right
