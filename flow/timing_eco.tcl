# Timing ECO on the routed database, both levels.
#
# The flow repairs slew and hold against global routing, and the extracted
# wires come out slower: in the partition's r07 layout one collector select
# net of 88 loads reached 360.5 ps of slew against the specification's
# 320 ps, and six input-port paths missed hold by up to 7.8 ps at FF; in the
# top's r08, 43 pins missed the slew limit and 141 store-ring endpoints missed
# hold by up to 17.2 ps. This stage times the routed layout on its extracted
# wires, splits the slow nets and puts delay cells on the hold misses. Every
# signal and clock net then loses its wires and is routed again along its
# global-route guides, which the changed nets get anew: the router cannot
# route a few nets among kept wires. On the partition's r07 layout, with the
# guides of the untouched nets removed, its first pass tore up their wires in
# each region it visited and ended at 1,484,087 markers, with nets whose pins
# it could no longer reach; with every guide kept and only the changed nets'
# wires removed, it had 578,953 markers at 40% of that pass.
#
# Reads 5_route.odb, writes 5_5_eco.odb and reports/5_5_eco.txt. The stage
# fails if the router leaves a marker or an open net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# limits
# the specification's slew limit, with a tenth kept back for the wires of the
# new nets, which are timed without parasitics until the final extraction
set slew_target [expr {0.9 * 320.0}]
# hold margin in ps, and the setup slack an endpoint must keep to take a cell
set hold_margin 5.0
set hold_setup_floor 60.0
set slew_buffer BUFx6f_ASAP7_75t_L
set hold_cell HB1xp67_ASAP7_75t_L
set loads_per_buffer 24

proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc summary {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" $label $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::worst_slack_scene $scene min]] \
      [ps [sta::total_negative_slack_scene_cmd $scene max]]]
  }
  foreach line $lines {
    puts "eco: $line"
  }
  return $lines
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a cell of MASTER between the net of LOADS and those loads, placed at their
# centre; detailed placement legalizes it later
set ::eco_cells 0
proc insert_cell {master prefix loads} {
  set block [ord::get_db_block]
  set index [incr ::eco_cells]
  set net [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation {*}[centre $loads]
  $cell setPlacementStatus PLACED
  return $cell
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

extract 5_5_eco_before
set report_lines [summary "routed"]

remove_fillers
global_route -start_incremental

# slew
# A net whose loads see more than the target gets a buffer for each group of
# up to loads_per_buffer loads, grouped along the net's longer side.
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set worst [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [sta::find_pin [pin_name $iterm]] slew_max}]]
  if {$worst > $slew_target} {
    lappend slow_nets [list $net $loads $worst]
  }
}
set slew_buffers 0
foreach entry $slow_nets {
  lassign $entry net loads worst
  set name [$net getName]
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [centre [list $iterm]] $axis]}]]
  set groups [expr {max(2, int(ceil([llength $keyed] / double($loads_per_buffer))))}]
  set size [expr {int(ceil([llength $keyed] / double($groups)))}]
  for {set first 0} {$first < [llength $keyed]} {incr first $size} {
    set group [lmap item [lrange $keyed $first [expr {$first + $size - 1}]] {lindex $item 0}]
    insert_cell $slew_buffer eco_slew_buffer $group
    incr slew_buffers
  }
  set line [format "slew: %s, %d loads at up to %.1f ps, %d buffers" $name [llength $loads] $worst $groups]
  puts "eco: $line"
  lappend report_lines $line
}
lappend report_lines "slew: $slew_buffers buffers on [llength $slow_nets] nets"

# hold
# Register, memory and block data pins under the margin get delay cells at
# the pin, one a round until the margin is met, at most four, and only while
# the pin keeps hold_setup_floor of setup slack. Timing is read again after
# each round; the new nets have no wires yet.
set hold_cells 0
set short {}
for {set round 1} {$round <= 4} {incr round} {
  set misses {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [pin_name $iterm]]
      if {[get_property $pin is_clock]} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} continue
      lappend misses [list $iterm $slack [get_property $pin slack_max]]
    }
  }
  if {![llength $misses]} break
  set added 0
  foreach miss $misses {
    lassign $miss iterm slack setup
    if {$setup ne "INF" && $setup < $hold_setup_floor} {
      dict set short [pin_name $iterm] [format "%.1f ps hold, %.1f ps setup" $slack $setup]
      continue
    }
    insert_cell $hold_cell eco_hold_cell [list $iterm]
    incr hold_cells
    incr added
  }
  set line [format "hold round %d: %d pins under %.0f ps, %d delay cells" $round [llength $misses] $hold_margin $added]
  puts "eco: $line"
  lappend report_lines $line
  if {!$added} break
}
foreach {name why} $short {
  set line "hold: $name left, $why"
  puts "eco: $line"
  lappend report_lines $line
}
lappend report_lines "hold: $hold_cells delay cells"

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or whose cells moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
global_route -end_incremental

# every net is routed again along its guides
set unguided {}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
if {[llength $unguided]} {
  utl::error FLW 941 "[llength $unguided] nets without global route: [join [lrange $unguided 0 9] {, }]"
}
set line "route: [dict size $changed] nets changed, $rerouted nets routed again along their guides"
puts "eco: $line"
lappend report_lines $line

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 942 "the ECO's routing left $markers markers"
}

# every signal net with two pins or more has wires
set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  utl::error FLW 943 "[llength $open] nets without wires after the ECO: [join [lrange $open 0 9] {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction below, which drops the
# router's patches: written after it, the r10 partition lost them and broke
# 14,025 minimum-area rules on M2.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb

extract 5_5_eco_after
lappend report_lines {*}[summary "after the ECO"]
report_check_types -max_slew -violators
set report [open $::env(REPORTS_DIR)/5_5_eco.txt w]
puts $report "# generated by flow/timing_eco.tcl"
puts $report "cells added: $::eco_cells"
puts $report [join $report_lines \n]
close $report
