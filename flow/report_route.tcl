source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# parasitics for each corner
# One read without a corner leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slack at both corners
proc slack_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts "worst setup slack, $corner: [slack_ps [sta::worst_slack_scene $scene max]] ps"
  puts "total negative slack, $corner: [slack_ps [sta::total_negative_slack_scene_cmd $scene max]] ps"
  puts "worst hold slack, $corner: [slack_ps [sta::worst_slack_scene $scene min]] ps"
}
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1

# clock tree
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}

# electrical
report_check_types -max_slew -max_capacitance -max_fanout -violators

# size
set cells 0
set cell_area 0.0
set macro_area 0.0
set fast_vt 0
set clock_buffers 0
set hold_buffers 0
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
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "SLVT cells %d (%.1f%%), clock buffers %d, hold buffers %d" \
  $fast_vt [expr {100.0 * $fast_vt / $cells}] $clock_buffers $hold_buffers]
