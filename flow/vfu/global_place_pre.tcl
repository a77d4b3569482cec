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
# drives, and held FIRM while the placer places the rest around it; the
# enable's gate before each register follows it. global_place_post.tcl
# releases the registers for legalization.
# The flow sources this inside a procedure.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::head_registers {}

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
