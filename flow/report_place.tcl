source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# setup at the slow corner, hold at both
proc slack_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
set slow [sta::find_scene slow]
puts "worst setup slack, slow: [slack_ps [sta::worst_slack_scene $slow max]] ps"
puts "total negative slack, slow: [slack_ps [sta::total_negative_slack_scene_cmd $slow max]] ps"
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
foreach corner {slow fast} {
  puts "worst hold slack, $corner: [slack_ps [sta::worst_slack_scene [sta::find_scene $corner] min]] ps"
}
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1

# size
set cells 0
set cell_area 0.0
set macro_area 0.0
set fast_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr fast_vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "SLVT cells %d (%.1f%%)" $fast_vt [expr {100.0 * $fast_vt / $cells}]]
