set block [ord::get_db_block]

# leaves of the root tree
# Nets reached from the clock port through buffers alone that drive register
# clock pins. Gated branches are left out.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[$inst getFirstOutput] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set leaf 1
    }
  }
  if {$leaf && [$net getName] ne "clk"} {
    lappend leaves $net
  }
}
puts "[llength $leaves] leaf nets on the root tree"

# banks onto the nearest leaf
foreach pin $::bank_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
      }
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s/clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree exists.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)

proc report_tree {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
}

report_clock_skew -setup
report_clock_skew -hold
report_tree "tree built"

# setup and hold repair against the tree
# The platform's dont-use list bars the hold buffers (HB*xp67) with the weak
# cells. They give about twice the delay of a BUFx2 in the same area, so hold
# repair gets them back.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "after repair"
report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1
