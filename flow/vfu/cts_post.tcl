source $::env(FLOW_DIR)/clock_macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock arrivals
# Each pin's rising arrival at one corner, midway between early and late, as
# the port budgets count it.
proc clock_arrival {pin corner} {
  # reading the property brings the pin's arrivals up to date
  get_property $pin arrival_max_rise
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 921 "no clock arrival at [sta::get_full_name $pin] for $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc register_arrivals {corner} {
  set skipped {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        lappend skipped [$master getName]
      }
    }
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    if {[[[$pin instance] cell] name] ni $skipped} {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrival {iterm} {
  return [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# memories onto the register tree
# The ungated leaves cluster in the middle of the strip, and the generator
# state memories stand over 120 um from the nearest, which clocks them about
# 100 ps late. Each memory goes on the ungated net, at any level, that clocks
# it nearest the registers' mean, chosen among the eight whose drivers are
# closest. Lateness counts double, because a late memory clock needs hold
# buffers on every bit of its wide inputs.
estimate_parasitics -placement
set register_mean [mean [register_arrivals slow]]
set candidates [root_tree_nets clk]
foreach pin $::memory_clock_pins {
  lassign [centre_of $pin] pin_x pin_y
  set ranked {}
  foreach net $candidates {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre_of $iterm] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
      }
    }
  }
  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $entry distance net
    $pin connect $net
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $pin] - $register_mean}]
    $pin disconnect
    set score [expr {$offset > 0 ? 2 * $offset : -$offset}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_offset $offset
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s/clk on %s, driver %.1f um away, %+.1f ps from the registers' mean" \
    [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}] $best_offset]
}
estimate_parasitics -placement
size_clock_drivers clk $::env(CLOCK_GATE_SLEW_PS)

# slice branch
# The slices' registers lie TOP_SLICE_CLOCK_ADVANCE_PS behind their clock
# pins, so the pins are driven from the trunk where it first splits, through
# a buffer there and a small H-tree of their own over the slices' north edges.
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set split [[$block findBTerm clk] getNet]
set split_location [list [[[$block findBTerm clk] getBBox] xMin] [[[$block findBTerm clk] getBBox] yMin]]
while {1} {
  set loads [input_pins $split]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set split [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  set split_location [[[lindex $loads 0] getInst] getLocation]
}
set split_x [expr {[lindex $split_location 0] / double($dbu)}]
set split_y [expr {[lindex $split_location 1] / double($dbu)}]
puts [format "trunk splits on %s at %.1f %.1f um" [$split getName] $split_x $split_y]

proc branch_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer getFirstOutput] connect $output
  return $output
}

set by_name {}
foreach pin $::slice_clock_pins {
  dict set by_name [[$pin getInst] getName] $pin
}
set pins [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
set pin_x [lmap pin $pins {expr {[lindex [centre_of $pin] 0] / double($dbu)}}]
set branch_y [expr {[[[lindex $pins 0] getBBox] yMax] / double($dbu) + 2}]
set root [branch_buffer slice_clock_root $split_x $split_y $split]
set centre [branch_buffer slice_clock_centre [mean $pin_x] $branch_y $root]
foreach pair {{0 1} {2 3}} {
  set pair_x [mean [lmap index $pair {lindex $pin_x $index}]]
  set leaf [branch_buffer slice_clock_[join $pair _] $pair_x $branch_y $centre]
  foreach index $pair {
    [lindex $pins $index] connect $leaf
  }
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# advance against the slices' insertion delay
# Buffers are added at the split ahead of the register tree or of the branch,
# whichever is early, until the advance is within half a buffer delay of the
# setting. The registers' mean moves with the arrival at the register tree's
# first pin, which is cheaper to read at each step than every register.
proc split_loads {split} {
  set sides {register {} slice {}}
  foreach iterm [input_pins $split] {
    set side [expr {[string match slice_clock_* [[$iterm getInst] getName]] ? "slice" : "register"}]
    dict lappend sides $side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $sides
}

set register_pin [sta::find_pin [lindex [dict get [split_loads $split] register] 0]]
set slice_pins [lmap pin $pins {sta::find_pin "[[$pin getInst] getName]/clk"}]
set register_start [clock_arrival $register_pin slow]
set register_mean [mean [register_arrivals slow]]
proc slice_advance_error {register_pin register_start register_mean slice_pins} {
  set registers [expr {$register_mean + [clock_arrival $register_pin slow] - $register_start}]
  set slices [mean [lmap pin $slice_pins {clock_arrival $pin slow}]]
  return [expr {$registers - $slices - $::env(TOP_SLICE_CLOCK_ADVANCE_PS)}]
}

set error [slice_advance_error $register_pin $register_start $register_mean $slice_pins]
puts [format "slice advance error %.1f ps" $error]
set delays 0
while {abs($error) > 10 && $delays < 20} {
  set early [expr {$error < 0 ? "register" : "slice"}]
  insert_buffer -net [$split getName] -load_pins [dict get [split_loads $split] $early] \
    -buffer_cell $::env(CTS_BUF_LIST) -location [list $split_x $split_y] \
    -buffer_name ${early}_clock_delay -net_name ${early}_clock_delay_net
  estimate_parasitics -placement
  incr delays
  set last $error
  set error [slice_advance_error $register_pin $register_start $register_mean $slice_pins]
  puts [format "%s delay buffer %d, slice advance error %.1f ps" $early $delays $error]
  if {$error * $last < 0} {
    break
  }
}

# tree figures
foreach corner {slow fast} {
  set registers [lsort -real [register_arrivals $corner]]
  set register_mean [mean $registers]
  puts [format "%s: %d top registers, clock arrival min %.1f mean %.1f max %.1f ps" $corner \
    [llength $registers] [lindex $registers 0] $register_mean [lindex $registers end]]
  set advance [expr {$corner eq "slow" ? $::env(TOP_SLICE_CLOCK_ADVANCE_PS) : $::env(TOP_SLICE_CLOCK_ADVANCE_FAST_PS)}]
  foreach pin $pins {
    set name "[[$pin getInst] getName]/clk"
    set arrival [clock_arrival [sta::find_pin $name] $corner]
    puts [format "%s: %s at %.1f ps, advance %.1f ps, %+.1f ps against the slice's %.0f ps" $corner $name \
      $arrival [expr {$register_mean - $arrival}] [expr {$register_mean - $arrival - $advance}] $advance]
  }
  foreach pin $::memory_clock_pins {
    set name "[[$pin getInst] getName]/clk"
    set arrival [clock_arrival [sta::find_pin $name] $corner]
    puts [format "%s: %s at %.1f ps, %+.1f ps from the registers' mean" $corner $name $arrival \
      [expr {$arrival - $register_mean}]]
  }
}

# constraints, setup and hold repair against the built tree
repair_against_tree $::env(TOP_SDC_FILE)
