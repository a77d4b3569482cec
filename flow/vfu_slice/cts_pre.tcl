source $::env(FLOW_DIR)/clock_macros.tcl

# clock wires
# The platform's clock wire estimate is 51 ohm/um. The tree routes on M4 and
# M5, and M5 has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# banks off the tree
# The tree builder would put the banks on a macro tree of their own, clocked
# apart from the registers. Their clock pins are taken off here and hung on
# the register tree once it is built (cts_post.tcl).
set ::bank_clock_pins [take_off_macro_clocks]
puts "[llength $::bank_clock_pins] bank clock pins taken off the tree"

# clock gate cloning
# A gate whose registers spread over the partition, such as the store data
# capture along the whole north edge, would clock them through long wires and
# late. Such a gate is cloned, one copy for each 30 um of its registers'
# spread, and each copy takes the registers nearest to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} continue
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set copies [expr {int(ceil(max($width, $height) / double($reach)))}]
  if {$copies < 2} continue

  set sinks [lsort -integer -index $axis $sinks]
  set total [llength $sinks]
  for {set copy 0} {$copy < $copies} {incr copy} {
    set group [lrange $sinks [expr {$copy * $total / $copies}] [expr {($copy + 1) * $total / $copies - 1}]]
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    if {$copy == 0} {
      $gate setLocation {*}$location
      continue
    }
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$copy]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated getName]_clone$copy]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}$location
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "$clones clock gate clones added"
