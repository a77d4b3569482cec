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

# clock driver sizing
# The tree builder buffers below a gate only where its registers need it and
# leaves the synthesized ICGx1 to drive the rest: twelve registers on one gate
# saw 74.9 ps of clock-pin slew at TT (r05) against the 60 ps limit, and a
# leaf buffer of the top 123 ps (r06a). Every gate and buffer of the tree is
# upsized, keeping its threshold voltage, until the slew at its loads is
# within the target at the slow corner, judged at the register and memory
# clock pins that it drives. repair_against_tree legalizes after.
proc load_slew {driver} {
  set worst 0
  foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    # only register and memory clock pins count; the trunk is left as built
    if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_drivers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found $inst
        lappend nets $output
      }
    }
  }
  return $found
}

proc size_clock_drivers {port target_ps} {
  set ladders {
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  }
  set resized 0
  foreach driver [clock_drivers $port] {
    if {![regexp {^((ICG|BUF)x[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> size kind vt]} continue
    set ladder [dict get $ladders $kind]
    set first [lsearch -exact $ladder $size]
    if {$first < 0} continue
    set step $first
    set before [load_slew $driver]
    set slew $before
    while {$slew > $target_ps && $step < [llength $ladder] - 1} {
      incr step
      $driver swapMaster [[ord::get_db] findMaster [lindex $ladder $step]_ASAP7_75t_$vt]
      set slew [load_slew $driver]
    }
    if {$step != $first} {
      incr resized
      puts [format "clock driver %s %s to %s: load slew %.1f to %.1f ps" [$driver getName] \
        $size [lindex $ladder $step] $before $slew]
    }
    if {$slew > $target_ps} {
      utl::warn FLW 931 [format "clock driver %s keeps %.1f ps at its loads" [$driver getName] $slew]
    }
  }
  puts "$resized clock drivers upsized for a load slew of $target_ps ps"
  # the swaps leave the estimated parasitics stale
  estimate_parasitics -placement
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
