source $::env(FLOW_DIR)/clock_macros.tcl
source $::env(FLOW_DIR)/vfu/cts_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# registers far out on their clock nets
# The tree builder left two registers alone on nets that otherwise drive tree
# buffers (r08), and the reset synchronizer's first stage, at the far end of
# such a net, saw 118.4 ps of clock-pin slew at TT against 60; r09 looked on
# the ungated tree for registers beside buffers only, and a store-ring
# register 90 um from its leaf buffer behind the ring's clock gate, with three
# registers near the buffer, saw 109.3 ps. Every register clock pin that
# still sees more than CLOCK_GATE_SLEW_PS at SS once the drivers are sized
# gets a buffer of its own beside it, so that the long wire ends on a
# buffer's input.
set stray 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set name "[$inst getName]/CLK"
  set slew [get_property [sta::find_pin $name] slew_max]
  if {$slew <= $::env(CLOCK_GATE_SLEW_PS)} continue
  set net [$iterm getNet]
  lassign [centre_of $iterm] x y
  insert_buffer -net [$net getName] -load_pins [list $name] -buffer_cell $::env(CTS_BUF_LIST) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name far_register_clock -net_name far_register_clock_net
  puts [format "%s at %.1f ps on %s gets its own buffer" $name $slew [$net getName]]
  incr stray
}
puts "$stray registers far out on their clock nets get their own buffers"
estimate_parasitics -placement

# slice branch
# The slices' registers lie TOP_SLICE_CLOCK_ADVANCE_PS behind their clock
# pins, so the pins are driven from the trunk where it first splits, through
# a buffer there and a small H-tree of their own over the slices' north edges.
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

# registers clocked late
# Every leaf net that clocks registers of a group gets buffers in front of
# those registers alone until they sit within half a buffer delay of the
# group's aim, counted from the registers' mean at SS. A round puts one
# buffer on each net still short of the aim.
proc lateness {iterms register_mean} {
  return [expr {[mean [lmap iterm $iterms {pin_arrival $iterm}]] - $register_mean}]
}

proc clock_late {label pattern aim register_mean} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set buffers 0
  for {set round 1} {$round <= 6} {incr round} {
    set added 0
    dict for {net_name iterms} $nets {
      if {[lateness $iterms $register_mean] >= $aim - 12} continue
      set names [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/CLK"}}]
      set x [mean [lmap iterm $iterms {lindex [centre_of $iterm] 0}]]
      set y [mean [lmap iterm $iterms {lindex [centre_of $iterm] 1}]]
      insert_buffer -net [[[lindex $iterms 0] getNet] getName] -load_pins $names -buffer_cell $::env(CTS_BUF_LIST) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay_net
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
    incr buffers $added
  }
  dict for {net_name iterms} $nets {
    puts [format "%s: %d registers first on %s at %+.1f ps from the mean" \
      $label [llength $iterms] $net_name [lateness $iterms $register_mean]]
  }
  puts "$label: $buffers clock buffers on [dict size $nets] leaf nets"
}

# The store head: st_ready arrives from the port half a period after the
# registers' mean clock and selects the 512 store-head multiplexers; the head
# registers, ungated, were clocked about 45 ps before the mean and missed
# setup by 58.1 ps at SS (r08a). They are clocked
# TOP_STORE_HEAD_CLOCK_LATE_PS after the mean. Their outputs go to the
# st_data ports, whose budget leaves hundreds of ps.
# The staging registers (rd_staged): they load the head and the store ring,
# and sat behind their clock gate about 59 ps before the mean, so that with
# the head clocked late, r09 missed hold by 20.6 ps at SS on 137 of those
# paths after routing, which the flow's hold repair had met against the
# estimated wires. They are clocked TOP_STORE_STAGING_CLOCK_LATE_PS from the
# mean. Their data comes from the slices' rd_data ports and goes to the head,
# the ring and the generator state memories' write data, short paths with
# setup slack to spare; the hold repair below meets the rest.
set register_mean [mean [register_arrivals slow]]
clock_late store_head {u_store_port/st_data*} $::env(TOP_STORE_HEAD_CLOCK_LATE_PS) $register_mean
clock_late store_staging {u_store_port/rd_staged*} $::env(TOP_STORE_STAGING_CLOCK_LATE_PS) $register_mean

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
