# Lockup latches, a step of the top's timing ECO (flow/timing_eco.tcl sources
# it from ECO_STEPS after its slew repair and before its hold cells; it uses
# that script's variables and procedures).
#
# A lockup latch on a scan chain passes data on the clock's low phase, so
# the path from its output to the next element of the chain has half a
# period. The scan stitch puts the top's latches beside the last slice's
# scan output, and global placement leaves them there while the top's first
# flop of the chain sits near its own logic: in r24 the latches of chains 6
# and 7 reached u_apb/count_hold_q[3] and [20] through about 250 ps of the
# flow's wire-repair buffers and missed setup at SS by up to 19.8 ps in func
# mode. So each latch whose output has less than ECO_LOCKUP_SETUP_PS (the
# hold step's setup floor, 60 ps) of setup at SS, and reaches its one load
# through a row of buffers that drive one load each, moves to the load's
# side of that row: the row then runs from the latch's old driver to the
# latch's data pin, where the path has a whole period, and the latch stands
# beside its load, on the clock leaf net of the register clock pin nearest
# it. The chain's order and logic stay as they are.

source $::env(FLOW_DIR)/clock_macros.tcl
source $::env(FLOW_DIR)/vfu/cts_procs.tcl

proc eco_lockup {} {
  upvar #0 block block routed_pins routed_pins eco_unlocked eco_unlocked hold_setup_floor hold_setup_floor
  set floor [knob ECO_LOCKUP_SETUP_PS $hold_setup_floor]

  # every register clock pin on the clk tree's leaf nets, by location
  set leaf_pins {}
  foreach net [root_tree_nets clk leaf] {
    foreach iterm [input_pins $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend leaf_pins [list $net {*}[centre_of $iterm]]
      }
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DLL* $master] && ![string match DHL* $master]} continue
    set name [$inst getName]
    set output [$inst findITerm Q]
    set q_net [$output getNet]
    if {$q_net eq "NULL"} continue
    set slack [get_property [sta::find_pin [pin_name $output]] slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $floor} continue

    # the row of buffers from the latch's output, each driving one load
    set row {}
    set net $q_net
    while {[llength [input_pins $net]] == 1 && ![llength [$net getBTerms]]} {
      set next [[lindex [input_pins $net] 0] getInst]
      if {![string match BUF* [[$next getMaster] getName]]} break
      lappend row $next
      set net [[$next getFirstOutput] getNet]
    }
    set loads [input_pins $net]
    if {![llength $row] || [llength $loads] != 1 || [llength [$net getBTerms]]} {
      note [format "lockup: %s left at %.1f ps of setup: its output reaches %d loads through %d buffers" \
        $name $slack [llength $loads] [llength $row]]
      continue
    }
    set load [lindex $loads 0]

    # the row moves to the latch's input side
    set data [$inst findITerm D]
    set d_net [$data getNet]
    set first_input [[lindex $row 0] findITerm A]
    $first_input disconnect
    $first_input connect $d_net
    $data disconnect
    $data connect $net
    $load disconnect
    $load connect $q_net

    # the latch beside its load, on the leaf net of the nearest register; a
    # load on a block's edge too (in r25 the latch _25_, put beside the row's
    # last buffer, drove that buffer's 115 um of wire to u_slice3 at 294 ps)
    lassign [centre_of $load] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend eco_unlocked $name
    set best ""
    foreach pin $leaf_pins {
      lassign $pin leaf px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set clock [$inst findITerm CLK]
    set old_leaf [$clock getNet]
    if {$best ne "" && $best ne $old_leaf} {
      $clock disconnect
      $clock connect $best
    }
    incr moved
    note [format "lockup: %s at %.1f ps of setup, moved beside %s with its %d buffers before it, clocked from %s" \
      $name $slack [pin_name $load] [llength $row] [[$clock getNet] getName]]
    # a clock buffer that now drives nothing goes, with its net
    set driver [$old_leaf getFirstOutput]
    if {![llength [input_pins $old_leaf]] && ![llength [$old_leaf getBTerms]] && $driver ne "NULL"} {
      note "lockup: [[$driver getInst] getName] drives nothing now and goes"
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_leaf
    }
  }
  lappend ::report_lines "lockup: $moved latches moved"
  # the nets whose pins changed lose their routed parasitics
  if {$moved && [dict size $routed_pins]} {
    reannotate
  }
}
eco_lockup
