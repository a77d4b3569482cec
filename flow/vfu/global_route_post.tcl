# Slice branch balance on the global routes.
#
# cts_post.tcl builds the slices' clock branch as a small H-tree over their
# north edges, balanced on placement estimates. The global router then puts
# each half of the centre net where it likes: in r09 the half to the first
# pair of slices ran on M4 and the other on M6, and after routing the clock
# reached u_slice0 and u_slice1 about 43 ps later than u_slice2 and u_slice3
# at SS (the pair buffer's delay was 142 ps against 95 ps, on the slower
# input edge). Here the arrivals are read on the global routes' layers, and
# while the pairs stand more than half a buffer delay apart, the early pair's
# buffer gets a delay buffer in front of it, at most four. Each change is
# routed incrementally and read again.
#
# On r09's global routes the pairs stood 19.3 ps apart. A repeater midway on
# the late half was tried there first: the buffer's delay outweighed the
# shorter wire, and with the centre net routed again both pairs came later,
# by 9.1 and 12.8 ps, still 15.6 ps apart; a delay buffer before the early
# pair then left them 7.2 ps apart. Only the delay buffer is kept.
source $::env(FLOW_DIR)/vfu/cts_procs.tcl

proc slice_pair_arrivals {} {
  set arrivals {}
  foreach pair {0_1 2_3} {
    set slices [split $pair _]
    dict set arrivals $pair [mean [lmap slice $slices {clock_arrival [sta::find_pin u_slice$slice/clk] slow}]]
  }
  return $arrivals
}

proc report_pairs {label} {
  set arrivals [slice_pair_arrivals]
  set lines {}
  foreach slice {0 1 2 3} {
    lappend lines [format "u_slice%d/clk %.1f" $slice [clock_arrival [sta::find_pin u_slice$slice/clk] slow]]
  }
  puts [format "slice branch, %s: %s ps at SS, pairs 0_1 %.1f and 2_3 %.1f ps" $label [join $lines {, }] \
    [dict get $arrivals 0_1] [dict get $arrivals 2_3]]
  return $arrivals
}

# Change the branch in CHANGE (a script run at global scope), then legalize,
# route the changed nets and read the arrivals again.
proc branch_change {change} {
  global_route -start_incremental
  uplevel #0 $change
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# a buffer NAME at X Y um in front of PAIR's buffer; the resizer's
# insert_buffer stops on a floating-point exception inside an incremental
# global route, so the netlist is changed directly
proc buffer_before_pair {name pair x y} {
  set input [[[ord::get_db_block] findInst slice_clock_$pair] findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect [branch_buffer $name $x $y $net]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow's global route step erases the clock tree step's settings, so the
# branch's new buffers take the master of its pair buffers.
set ::env(CTS_BUF_LIST) [[[$block findInst slice_clock_0_1] getMaster] getName]
# a pin's arrival is read only once the timing graph is built
sta::worst_slack_cmd max
set arrivals [report_pairs "after global route"]
set gap [expr {[dict get $arrivals 0_1] - [dict get $arrivals 2_3]}]
set delays 0
while {abs($gap) > 12 && $delays < 4} {
  set early [expr {$gap > 0 ? "2_3" : "0_1"}]
  lassign [[$block findInst slice_clock_$early] getLocation] x y
  incr delays
  branch_change [list buffer_before_pair slice_clock_delay_$delays $early \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set last $gap
  set arrivals [report_pairs "delay buffer $delays before pair $early"]
  set gap [expr {[dict get $arrivals 0_1] - [dict get $arrivals 2_3]}]
  if {$gap * $last < 0} {
    break
  }
}
puts [format "slice branch: pairs %.1f ps apart at SS after %d delay buffers" $gap $delays]
