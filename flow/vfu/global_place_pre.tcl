# Store head beside its port
# st_ready arrives 590 ps into the 1176 ps cycle and enables all 512 store head
# registers. Left to the placer, the head sat between the ring and the east
# edge, spread over x = 156.7 to 536.4 um (r16), and the enable's fan-out
# crossed about 410 um of the strip: setup -195.5 ps at SS on ideal clocks at
# placement and -153.6 ps at global route, all of it from st_ready into the
# head. The head's other paths have room for the distance: the ring and the
# staging register reach it in a whole cycle, and its outputs leave east.
# So each head register is placed here, before global placement, in two
# columns beside the east edge at the height of the st_data pin that it
# drives, and held FIRM while the placer places the rest around it.
# In r17, which held the registers alone, the placer left the gates before
# each register's data pin out towards the ring: 413 of the 512 data pins
# were driven by a buffer after the tree, and the worst st_ready path spent
# 154 ps in the last gate and that buffer. The gates private to each data pin
# (two levels: the enable's OAI22 and the AO21 and OA211 before it) are now
# held in the register's row, just west of it, and the nets that reach many
# of them get a buffer tree of their own (below).
# global_place_post.tcl releases all of them.
# The flow sources this inside a procedure.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::head_registers {}
set ::head_drivers {}

# head register of each st_data bit
set port_y {}
foreach inst [$block getInsts] {
  if {![regexp {^u_store_port/st_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set bterm [$block findBTerm "st_data\[$bit\]"]
  if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 901 "store head: port st_data\[$bit\] is missing or not placed"
  }
  set box [$bterm getBBox]
  lappend port_y [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $port_y] != 512} {
  utl::error FLW 902 "store head: found [llength $port_y] registers, not 512"
}
set port_y [lsort -integer -index 1 $port_y]

# rows of the strip, with their free stretches taken from the cells already
# placed in them (taps and end caps)
set width [[[lindex $port_y 0 0] getMaster] getWidth]
set margin [expr {round(1.0 * $dbu)}]
set column_gap [expr {round(6.0 * $dbu)}]
set low [expr {round([lindex $port_y 0 1] - 2.0 * $dbu)}]
set high [expr {round([lindex $port_y end 1] + 2.0 * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $low || [$box yMax] > $high || [$box xMax] < [$core xMax] - 20 * $dbu} {
    continue
  }
  lappend rows [list $row [$box yMin] [$box yMax] [$row getSite]]
}
set rows [lsort -integer -index 1 $rows]
if {[llength $rows] * 2 < 512} {
  utl::error FLW 903 "store head: only [llength $rows] rows in the strip beside the port"
}
set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] - 30 * $dbu && [$box yMax] > $low} {
    lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The gates private to a head register's data pin: the gate that drives it
# and, to ::head_gate_depth levels, the gates that drive those alone, nearest
# first. A buffer is left to the placer, since timing-driven placement may
# remove it.
set ::head_gate_depth 2
proc head_private_gate {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match BUF* [$master getName]] \
        || [$driver getPlacementStatus] ni {NONE UNPLACED PLACED}} {
      return ""
    }
    return $driver
  }
  return ""
}

proc head_private_gates {inst} {
  set gates {}
  set level [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < $::head_gate_depth} {incr depth} {
    set next {}
    foreach net $level {
      set gate [head_private_gate $net]
      if {$gate eq ""} continue
      lappend gates $gate
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  return $gates
}

proc head_slot_free {x y_low y_high width boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y_low < $y1 && $y_high > $y0} {
      return 0
    }
  }
  return 1
}

# slot x of each column in a row: right-aligned to the site grid, moved west
# past any cell in the way
proc head_slot_x {row_entry right width boxes} {
  lassign $row_entry row y_low y_high site
  set origin [lindex [$row getOrigin] 0]
  set pitch [$site getWidth]
  set x [expr {$origin + (($right - $width - $origin) / $pitch) * $pitch}]
  while {![head_slot_free $x $y_low $y_high $width $boxes]} {
    set x [expr {$x - $pitch}]
  }
  return $x
}

set right_a [expr {[$core xMax] - $margin}]
set right_b [expr {$right_a - $width - $column_gap}]
set used [dict create]
set n_rows [llength $rows]
foreach entry $port_y {
  lassign $entry inst y
  # nearest row to the port, then outwards to a free slot
  set best 0
  for {set r 0} {$r < $n_rows} {incr r} {
    set row_y [expr {([lindex $rows $r 1] + [lindex $rows $r 2]) / 2}]
    set best_y [expr {([lindex $rows $best 1] + [lindex $rows $best 2]) / 2}]
    if {abs($row_y - $y) < abs($best_y - $y)} {
      set best $r
    }
  }
  set slot ""
  for {set step 0} {$step < $n_rows && $slot eq ""} {incr step} {
    foreach r [list [expr {$best + $step}] [expr {$best - $step}]] {
      if {$r < 0 || $r >= $n_rows} continue
      foreach column {a b} {
        if {![dict exists $used $r,$column]} {
          set slot [list $r $column]
          break
        }
      }
      if {$slot ne ""} break
    }
  }
  lassign $slot r column
  dict set used $r,$column 1
  set right [expr {$column eq "a" ? $right_a : $right_b}]
  set x [head_slot_x [lindex $rows $r] $right $width $placed_boxes]
  set row [lindex $rows $r 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex $rows $r 1]
  $inst setPlacementStatus FIRM
  lappend ::head_registers $inst
  lappend placed_boxes [list $x [lindex $rows $r 1] [expr {$x + $width}] [lindex $rows $r 2]]

  # the gates private to the register's data pin, which st_ready's enable
  # reaches, stand just west of it in the same row
  set pitch [[lindex $rows $r 3] getWidth]
  set left $x
  foreach gate [head_private_gates $inst] {
    set gate_width [[$gate getMaster] getWidth]
    set gate_x [head_slot_x [lindex $rows $r] [expr {$left - $pitch}] $gate_width $placed_boxes]
    $gate setOrient [$row getOrient]
    $gate setLocation $gate_x [lindex $rows $r 1]
    $gate setPlacementStatus FIRM
    lappend ::head_drivers $gate
    lappend placed_boxes [list $gate_x [lindex $rows $r 1] [expr {$gate_x + $gate_width}] [lindex $rows $r 2]]
    set left $gate_x
  }
}

set xs {}
set ys {}
foreach inst $::head_registers {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
puts [format "store head: %d registers held at x %.3f to %.3f um, y %.3f to %.3f um" \
  [llength $::head_registers] \
  [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
  [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
set masters [dict create]
foreach driver $::head_drivers {
  dict incr masters [[$driver getMaster] getName]
}
puts "store head: [llength $::head_drivers] data-pin gates held beside their registers ($masters)"

# The enables' trees
# With the gates beside the registers, st_ready's enable and the ring's
# selects each reach 512 gates in a column 108 um tall. Left to the flow,
# timing-driven placement and repair_design made chains of them: r18a's
# placement drove the enable through three BUFx24 in series along the
# column, each with about 80 loads and 100 ps (setup -24.0 ps at SS on ideal
# clocks into st_data[505]). So each net that reaches 64 of the held gates
# or more gets a two-level tree here: a BUFx4f for each 32 of its gates in
# the column's order, at their centre, and a BUFx12f that drives those at
# theirs. The synthesis buffers are removed first, as timing-driven global
# placement removes them next anyway, so that each of those nets is one net.
remove_buffers
set ::head_tree_buffers {}
set enable_loads [dict create]
foreach driver $::head_drivers {
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    dict lappend enable_loads [[$iterm getNet] getName] $iterm
  }
}

# the east-most cell's x and the middle of the cells' heights
proc head_east_edge {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathfunc::max {*}$xs] / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
}

# a leaf buffer for each 32 of the net's gates in the column's order, and a
# root buffer for the leaves
proc head_enable_tree {net_name iterms} {
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list $iterm [lindex [[$iterm getInst] getLocation] 1]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set leaves 0
  for {set first 0} {$first < [llength $keyed]} {incr first 32} {
    set group [lmap entry [lrange $keyed $first [expr {$first + 31}]] {lindex $entry 0}]
    lassign [head_east_edge $group] x y
    set buffer [insert_buffer -net $net_name -load_pins [pin_names $group] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list [expr {$x - 2.0}] $y] -buffer_name store_enable_leaf -net_name store_enable_leaf_net]
    lappend ::head_tree_buffers [get_full_name $buffer]
    incr leaves
  }
  set leaf_iterms {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[string match *store_enable_leaf* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend leaf_iterms $iterm
    }
  }
  lassign [head_east_edge $leaf_iterms] x y
  set buffer [insert_buffer -net $net_name -load_pins [pin_names $leaf_iterms] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {$x - 2.0}] $y] -buffer_name store_enable_root -net_name store_enable_root_net]
  lappend ::head_tree_buffers [get_full_name $buffer]
  puts "store head: enable net $net_name, [llength $iterms] gates under $leaves buffers and one root buffer"
}

# every net that reaches at least 64 of the gates gets a tree
set gates 0
dict for {net_name iterms} $enable_loads {
  if {[llength $iterms] < 64} continue
  head_enable_tree $net_name $iterms
  incr gates [llength $iterms]
}
if {$gates < 512} {
  utl::error FLW 904 "store head: enable trees reach $gates of the 512 data-pin gates"
}

# The trees' buffers and nets are kept as built through global placement,
# whose timing-driven mode would otherwise remove and rebuffer them;
# global_place_post.tcl releases them.
set_dont_touch [get_cells $::head_tree_buffers]
set ::head_tree_nets [lsort -unique [concat \
  [lmap name $::head_tree_buffers {get_full_name [get_nets -of_objects [get_pins $name/A]]}] \
  [lmap name $::head_tree_buffers {get_full_name [get_nets -of_objects [get_pins $name/Y]]}]]]
set_dont_touch [get_nets $::head_tree_nets]
puts "store head: [llength $::head_tree_buffers] enable buffers and [llength $::head_tree_nets] nets held as built"
