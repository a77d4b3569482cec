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

# registers hung on trunk nets
# The tree builder left two registers alone on nets that otherwise drive tree
# buffers (r08), and the reset synchronizer's first stage, at the far end of
# such a net, saw 118.4 ps of clock-pin slew at TT against 60. Each register
# clock pin on a net that also drives buffers gets a buffer of its own beside
# it, so that the trunk's long wire ends on a buffer's input.
set stray 0
foreach net [root_tree_nets clk] {
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    lassign [centre_of $iterm] x y
    set name "[[$iterm getInst] getName]/CLK"
    insert_buffer -net [$net getName] -load_pins [list $name] -buffer_cell $::env(CTS_BUF_LIST) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name trunk_register_clock -net_name trunk_register_clock_net
    puts "$name on trunk net [$net getName] gets its own buffer"
    incr stray
  }
}
puts "$stray registers taken off trunk nets"
estimate_parasitics -placement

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

# store head late
# st_ready arrives from the port half a period after the registers' mean
# clock and selects the 512 store-head multiplexers; the head registers,
# ungated, were clocked about 45 ps before the mean and missed setup by
# 58.1 ps at SS (r08a). Every leaf net that clocks head registers gets
# buffers in front of those registers alone until they sit within half a
# buffer delay of TOP_STORE_HEAD_CLOCK_LATE_PS after the registers' mean at
# SS. Their outputs
# go to the st_data ports, whose budget leaves hundreds of ps, and the hold
# repair below pays for the later capture from the staging and ring
# registers.
set register_mean [mean [register_arrivals slow]]
set head_nets {}
foreach pin [sta::all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match {u_store_port/st_data*} [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  dict lappend head_nets [[$iterm getNet] getName] $iterm
}
set head_buffers 0
proc head_lateness {iterms register_mean} {
  return [expr {[mean [lmap iterm $iterms {pin_arrival $iterm}]] - $register_mean}]
}
# a round puts one buffer on each net still short of the aim by more than
# half a buffer delay
for {set round 1} {$round <= 6} {incr round} {
  set added 0
  dict for {net_name iterms} $head_nets {
    if {[head_lateness $iterms $register_mean] >= $::env(TOP_STORE_HEAD_CLOCK_LATE_PS) - 12} continue
    set names [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/CLK"}}]
    set x [mean [lmap iterm $iterms {lindex [centre_of $iterm] 0}]]
    set y [mean [lmap iterm $iterms {lindex [centre_of $iterm] 1}]]
    insert_buffer -net [[[lindex $iterms 0] getNet] getName] -load_pins $names -buffer_cell $::env(CTS_BUF_LIST) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name store_head_clock_delay -net_name store_head_clock_delay_net
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
  incr head_buffers $added
}
dict for {net_name iterms} $head_nets {
  puts [format "store head: %d registers first on %s at %+.1f ps from the mean" \
    [llength $iterms] $net_name [head_lateness $iterms $register_mean]]
}
puts "store head: $head_buffers clock buffers on [dict size $head_nets] leaf nets"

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
