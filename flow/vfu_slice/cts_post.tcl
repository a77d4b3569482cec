source $::env(FLOW_DIR)/clock_macros.tcl

set block [ord::get_db_block]

# leaves of the root tree
set leaves [root_tree_nets clk leaves]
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
size_clock_drivers clk $::env(CLOCK_GATE_SLEW_PS)

# constraints, setup and hold repair against the built tree
repair_against_tree $::env(SLICE_SDC_FILE)
