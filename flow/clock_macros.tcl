proc take_off_macro_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend pins $pin
    $pin disconnect
  }
  return $pins
}

# Nets reached from the clock port through buffers alone, and of those the
# leaves, which drive register clock pins. Gated branches are left out.
proc root_tree_nets {port {kind all}} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set leaf 1
      }
    }
    if {$net ne $root && ($leaf || $kind eq "all")} {
      lappend found $net
    }
  }
  return $found
}

proc report_tree {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }
}

# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree exists. The platform's dont-use list
# bars the hold buffers (HB*xp67) with the weak cells. They give about twice
# the delay of a BUFx2 in the same area, so hold repair gets them back.
proc repair_against_tree {sdc} {
  set ::clock_tree_built 1
  source $sdc

  report_clock_skew -setup
  report_clock_skew -hold
  report_tree "tree built"

  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_tree "after repair"
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -group_path_count 3 -sort_by_slack -digits 1
}
