# Revision B's E5M2 saturation, as a functional ECO on revision A's final
# partition (the plan: "E5M2 saturation (revision B)", sections "Carrying
# op_sat to the pack stage", "Clock leaves and scan chains" and "What stays
# frozen").
#
# Revision A's database is copied into this flow variant as 6_eco_start.odb.
# The script
# - reads the nets that the change joins and stops where one has a load that
#   the plan does not expect (design review R22),
# - counts the logic instances that the limit on added cells is taken from
#   (R16),
# - adds the three control flops that revision A's floorplan removed, beside
#   the flops that take the neighbouring bits, with copies of those flops'
#   input logic, and puts each into its neighbour's scan chain after it,
# - renames five spare flops into the chain sat_pipe[1] to [5] and joins their
#   D pins,
# - builds each lane's saturation (vfu_sr_saturate) at its wb_data[2:0]
#   registers,
# - puts a delay cell ahead of any changed register input that the placement
#   estimate gives under 5 ps of hold at the fast corner,
# - legalizes the new cells with every other cell locked, and routes
#   every net again (or, with SAT_ECO_INCREMENTAL_ROUTE=1, only the nets
#   that it has changed),
# and writes 6_1_fill.odb, the chain files and 6_eco_sat.txt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

set report_lines {}
proc note {line} {
  puts "sat eco: $line"
  lappend ::report_lines $line
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 952 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc um {dbu_value} {
  return [format %.1f [expr {$dbu_value / double($::dbu)}]]
}

proc where {inst} {
  lassign [$inst getLocation] x y
  return "([um $x], [um $y]) um"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {pin_name $iterm}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# registers by their names in both revisions' netlists
proc register {name kind} {
  return "$name\$_${kind}_"
}
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

# new cells
set added {}
proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 953 "cannot create $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
set net_index 0
proc new_net {prefix} {
  return [odb::dbNet_create $::block ${prefix}_net_[incr ::net_index]]
}
# a gate of MASTER named NAME at LOCATION, its inputs PIN NET ..., and its
# output on a new net, which is returned
proc gate {master name location inputs} {
  set inst [add_cell $master $name $location]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [new_net $name]
  [$inst findITerm Y] connect $output
  return $output
}
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# every net's pins before the change, to find the nets that it changes
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the nets that the change joins (R22)
# Each wb_data[6:0] register's D pin must be the only load of its net, which
# vfu_sr_pack drives; the format and infinity flops are read through their QN.
set lanes {0 1 2 3}
foreach lane $lanes {
  for {set index 0} {$index < 7} {incr index} {
    set flop [find_inst [register [bit u_lane$lane/wb_data $index] DFF_P]]
    set net [pin_net $flop D]
    set source [driver $net]
    set others [lmap iterm [loads $net] {expr {[$iterm getInst] eq $flop ? [continue] : [pin_name $iterm]}}]
    if {$source eq "NULL" || ![string match u_lane$lane/u_sr_pack/* [[$source getInst] getName]] || [llength $others]} {
      utl::error FLW 954 "[$net getName] into [$flop getName]/D: driver [expr {$source eq "NULL" ? "none" : [pin_name $source]}], other loads: $others"
    }
    dict set result_net $lane $index $net
    note "fanout: [$net getName], driven by [pin_name $source], read only by [$flop getName]/D"
  }
  foreach {name index} {pack_out_fmt 0 pack_out_fmt 1 pack_infinity {}} {
    set flop_name [expr {$index eq "" ? "u_lane$lane/$name" : [bit u_lane$lane/$name $index]}]
    set flop [find_inst [register $flop_name DFF_P]]
    set net [pin_net $flop QN]
    dict set inverted_net $lane $name$index $net
    note "fanout: [$flop getName]/QN on [$net getName], read by [join [lmap iterm [loads $net] {pin_name $iterm}] {, }]"
  }
}

# the count that the limit on added cells is taken from (R16): every
# instance but fillers and tap cells
set fill_masters $::env(FILL_CELLS)
set logic 0
set fillers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    incr fillers
  } elseif {![string match TAPCELL* $master]} {
    incr logic
  }
}
note [format "instances before the ECO: %d, of them %d logic (3%%: %d) and %d fillers" \
  [llength [$block getInsts]] $logic [expr {$logic * 3 / 100}] $fillers]

remove_fillers
global_route -start_incremental

# scan: NEW goes into AFTER's chain right after it. NEW's SI takes AFTER's
# QN, and the pin on AFTER's QN that leads to the next SI, directly or through
# buffers and delay cells that drive nothing else, takes NEW's QN.
proc scan_successor {net depth} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm [pin_name $iterm]]
    }
    if {$depth < 4 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [pin_net $inst Y]
      set found [scan_successor $output [expr {$depth + 1}]]
      # a buffer that also drives logic stays on AFTER's output, and the
      # chain is taken up behind it
      if {[llength $found] && [llength [loads $output]] == 1} {
        return [list $iterm [lindex $found 1]]
      }
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}
set scan_inserted {}
proc scan_after {new after} {
  set net [pin_net $after QN]
  set found [scan_successor $net 0]
  if {![llength $found]} {
    utl::error FLW 955 "no scan input follows [$after getName]/QN"
  }
  lassign $found next next_si
  set output [new_net eco_sat_scan]
  [$new findITerm QN] connect $output
  $next disconnect
  $next connect $output
  [$new findITerm SI] connect $net
  dict set ::scan_inserted [$after getName] [$new getName]
  note "scan: [$new getName] between [$after getName] and $next_si (through [pin_name $next])"
}

# A copy of the logic between the sources in MAP (net to net) and the pin
# ITERM: every cell on a path from a source to the pin is copied, its inputs
# taken from the map, from the copies, or else from the same net. Returns the
# copy of the pin's net.
proc cone_visit {net depth} {
  if {[dict exists $::cone_depends $net]} {
    return [dict get $::cone_depends $net]
  }
  set result [dict exists $::cone_map $net]
  set source [driver $net]
  if {!$result && $source ne "NULL" && $depth < 8} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [expr {[cone_visit [$input getNet] [expr {$depth + 1}]] || $result}]
        }
      }
      # after its inputs' cells, so that the copies go in that order
      if {$result && $inst ni $::cone_order} {
        lappend ::cone_order $inst
      }
    }
  }
  dict set ::cone_depends $net $result
  return $result
}
proc copy_cone {iterm map prefix} {
  set ::cone_map $map
  set ::cone_depends {}
  set ::cone_order {}
  if {![cone_visit [$iterm getNet] 0]} {
    utl::error FLW 956 "[pin_name $iterm] does not depend on [join [lmap net [dict keys $map] {$net getName}] {, }]"
  }
  set copies $map
  foreach inst $::cone_order {
    set copy [add_cell [[$inst getMaster] getName] ${prefix}_[llength $::added] [$inst getLocation]]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set net [$input getNet]
      if {[dict exists $copies $net]} {
        set net [dict get $copies $net]
      }
      [$copy findITerm [[$input getMTerm] getName]] connect $net
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set net [new_net $prefix]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        dict set copies [$output getNet] $net
      }
    }
    note "cone: [$copy getName] ([[$inst getMaster] getName]) copies [$inst getName]"
  }
  return [dict get $copies [$iterm getNet]]
}

# a flop of the same master as NEIGHBOUR, on its clock and scan enable, at its
# place, and in its chain after it
proc control_flop {name neighbour} {
  set flop [add_cell [[$neighbour getMaster] getName] $name [$neighbour getLocation]]
  [$flop findITerm CLK] connect [pin_net $neighbour CLK]
  [$flop findITerm SE] connect [pin_net $neighbour SE]
  scan_after $flop $neighbour
  note "flop: $name beside [$neighbour getName] at [where $neighbour], clock [[pin_net $neighbour CLK] getName]"
  return $flop
}

# control: lane_fields_s0[0] takes op_sat, lane_fields_s1[0] holds it while
# fire_s0 is low, and sat takes it behind the fire_s1 clock gate, as their
# neighbours do for op_out_fmt[0]
set s0_next [find_inst [register [bit u_ctrl/lane_fields_s0 1] DFF_P]]
set s1_next [find_inst [register [bit u_ctrl/lane_fields_s1 1] DFFE_PP]]
set fmt_next [find_inst [register [bit u_ctrl/out_fmt 0] DFF_P]]
set s0 [control_flop [register [bit u_ctrl/lane_fields_s0 0] DFF_P] $s0_next]
set s1 [control_flop [register [bit u_ctrl/lane_fields_s1 0] DFFE_PP] $s1_next]
set sat [control_flop [register u_ctrl/sat DFF_P] $fmt_next]

# op_sat takes a copy of op_out_fmt[0]'s input path, with its hold cells
set op_sat [[$block findBTerm op_sat] getNet]
if {$op_sat eq "NULL"} {
  set op_sat [odb::dbNet_create $block op_sat]
  [$block findBTerm op_sat] connect $op_sat
}
set map [dict create [[$block findBTerm {op_out_fmt[0]}] getNet] $op_sat]
[$s0 findITerm D] connect [copy_cone [$s0_next findITerm D] $map u_ctrl/eco_sat_input]
# the copy of the input buffer stands at the op_sat pin, inside the core
set pin_box [[$block findBTerm op_sat] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
foreach iterm [loads $op_sat] {
  [$iterm getInst] setLocation $pin_x $pin_y
  note "input: [[$iterm getInst] getName] at the op_sat pin, [where [$iterm getInst]]"
}
set map [dict create [pin_net $s0_next QN] [pin_net $s0 QN] [pin_net $s1_next QN] [pin_net $s1 QN]]
[$s1 findITerm D] connect [copy_cone [$s1_next findITerm D] $map u_ctrl/eco_sat_hold]
set map [dict create [pin_net $s1_next QN] [pin_net $s1 QN]]
[$sat findITerm D] connect [copy_cone [$fmt_next findITerm D] $map u_ctrl/eco_sat_take]

# sat_pipe[1] to [4] are the spare flops of the lane whose spares stand
# nearest sat, and sat_pipe[5] the first spare flop of the lane whose spares
# stand nearest the middle of the four lanes' wb_data registers
proc spare_flops {lane} {
  return [lmap copy {0 1 2 3} {find_inst spare_lane${lane}_flop$copy}]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set wb_flops {}
foreach lane $lanes {
  for {set index 0} {$index < 3} {incr index} {
    lappend wb_flops [find_inst [register [bit u_lane$lane/wb_data $index] DFF_P]]
  }
}
set wb_centre [centre $wb_flops]
set by_sat [lsort -integer -index 1 [lmap lane $lanes {list $lane [distance [centre [spare_flops $lane]] [$sat getLocation]]}]]
set chain_lane [lindex $by_sat 0 0]
set by_middle [lsort -integer -index 1 [lmap lane $lanes {
  expr {$lane == $chain_lane ? [continue] : [list $lane [distance [centre [spare_flops $lane]] $wb_centre]]}
}]]
set last_lane [lindex $by_middle 0 0]
# the chain's order: from sat, each next the nearest of those left
set left [spare_flops $chain_lane]
set pipe {}
set from [$sat getLocation]
while {[llength $left]} {
  set nearest [lindex [lsort -integer -index 1 [lmap flop $left {list $flop [distance [$flop getLocation] $from]}]] 0 0]
  lappend pipe $nearest
  set from [$nearest getLocation]
  set left [lsearch -all -inline -not -exact $left $nearest]
}
lappend pipe [find_inst spare_lane${last_lane}_flop0]

set renamed {}
set previous $sat
set stage 0
foreach flop $pipe {
  set spare [$flop getName]
  # synthesis names the last stage after the control's output, pack_sat
  set name [register [expr {[incr stage] < 5 ? [bit u_ctrl/sat_pipe $stage] : "u_ctrl/pack_sat"}] DFF_P]
  if {![$flop rename $name]} {
    utl::error FLW 957 "cannot rename $spare to $name"
  }
  dict set renamed $spare $name
  # D takes the stage before, whose flop gives it inverted on QN
  set d [$flop findITerm D]
  $d disconnect
  $d connect [gate INVx1_ASAP7_75t_L u_ctrl/eco_sat_pipe_inv$stage [$flop getLocation] [list A [pin_net $previous QN]]]
  note "flop: spare $spare at [where $flop] is $name, clock [[pin_net $flop CLK] getName]"
  set previous $flop
}

# pack_sat, inverted, to the four lanes from a buffer beside sat_pipe[5]
set pack_sat_n [gate BUFx6f_ASAP7_75t_L u_ctrl/eco_sat_pack_buffer [$previous getLocation] [list A [pin_net $previous QN]]]

# each lane's saturation at its wb_data[2:0] registers
# overflow = sat & format == 3 & result[6:1] == 111110 & !infinity
# wb_data[2] = result[2] & !overflow, wb_data[1:0] = result[1:0] | overflow
foreach lane $lanes {
  set flops [lmap index {0 1 2} {find_inst [register [bit u_lane$lane/wb_data $index] DFF_P]}]
  set at [centre $flops]
  set prefix u_lane$lane/u_sr_saturate/eco
  set r [dict get $result_net $lane]
  set fmt0_n [dict get $inverted_net $lane pack_out_fmt0]
  set fmt1_n [dict get $inverted_net $lane pack_out_fmt1]
  set infinity_n [dict get $inverted_net $lane pack_infinity]
  set high [gate AND4x1_ASAP7_75t_L ${prefix}_high $at [list A [dict get $r 6] B [dict get $r 5] C [dict get $r 4] D [dict get $r 3]]]
  set low_sat [gate NOR2x1_ASAP7_75t_L ${prefix}_low_sat $at [list A [dict get $r 1] B $pack_sat_n]]
  set format [gate NOR2x1_ASAP7_75t_L ${prefix}_format $at [list A $fmt0_n B $fmt1_n]]
  set rest [gate AND4x1_ASAP7_75t_L ${prefix}_rest $at [list A [dict get $r 2] B $infinity_n C $low_sat D $format]]
  set overflow [gate AND2x2_ASAP7_75t_L ${prefix}_overflow $at [list A $high B $rest]]
  set overflow_n [gate INVx1_ASAP7_75t_L ${prefix}_overflow_n $at [list A $overflow]]
  set d2 [gate AND2x2_ASAP7_75t_L ${prefix}_d2 $at [list A [dict get $r 2] B $overflow_n]]
  set d1 [gate OR2x2_ASAP7_75t_L ${prefix}_d1 $at [list A [dict get $r 1] B $overflow]]
  set d0 [gate OR2x2_ASAP7_75t_L ${prefix}_d0 $at [list A [dict get $r 0] B $overflow]]
  foreach flop $flops net [list $d0 $d1 $d2] {
    set d [$flop findITerm D]
    $d disconnect
    $d connect $net
  }
  note "lane $lane: 9 cells at ([um [lindex $at 0]], [um [lindex $at 1]]) um"
}

# legalize the new cells, every other cell locked
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# hold at the fast corner on placement estimates for every wire: a changed
# register input under 5 ps gets a delay cell ahead of it, a round at a time,
# at most four
set endpoints {}
foreach inst [concat [list $s0 $s1 $sat] $pipe $wb_flops] {
  foreach pin {D SI} {
    lappend endpoints [$inst findITerm $pin]
  }
}
set delay_cells 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set added_now 0
  foreach iterm $endpoints {
    set slack [get_property [sta::find_pin [pin_name $iterm]] slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= 5.0} continue
    set net [$iterm getNet]
    set cell [add_cell HB1xp67_ASAP7_75t_L eco_sat_hold_cell_[incr delay_cells] [[$iterm getInst] getLocation]]
    set output [new_net eco_sat_hold_cell]
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    incr added_now
    note [format "hold round %d: %s at %.1f ps on placement estimates, delay cell %s" $round [pin_name $iterm] $slack [$cell getName]]
  }
  if {!$added_now} break
  legalize
}
check_placement -verbose

# the nets whose pins changed, or that reach a new cell
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}
note "cells: [llength $added] added, [dict size $renamed] spare flops renamed, $moved moved; [dict size $changed] nets changed"
global_route -end_incremental

# routing
# The router, run again on revision A's routed partition with nothing changed
# (r20), found 743 markers in its first pass (292 metal-spacing on M1, 451 on
# M2), the count at which the timing ECO's route of its 57 changed nets stayed,
# so the markers come from routing the layout again, not from the change, and
# every net is routed again along its guides. SAT_ECO_INCREMENTAL_ROUTE=1 routes
# only the changed nets instead, each route capped at SAT_ECO_ROUTE_PASSES of
# the router's passes, and falls back to the full reroute if that fails, with
# the tool's message in the report.
source $::env(FLOW_DIR)/eco_route.tcl
set incremental [expr {[info exists ::env(SAT_ECO_INCREMENTAL_ROUTE)] && $::env(SAT_ECO_INCREMENTAL_ROUTE) eq "1"}]
set passes [expr {[info exists ::env(SAT_ECO_ROUTE_PASSES)] ? $::env(SAT_ECO_ROUTE_PASSES) : 8}]
set result {}
if {$incremental} {
  note "route: [dict size $changed] nets changed, [llength [eco_destroy_wires [dict values $changed]]] of them lost their wires here"
  if {[catch {eco_route $::env(REPORTS_DIR)/6_eco_sat_drc.rpt $passes} result]} {
    note "route: the route of the changed nets failed ($result); every net is routed again"
    set incremental 0
  }
}
if {!$incremental} {
  note "route: full reroute, [dict size $changed] nets changed, [llength [eco_destroy_wires [eco_signal_nets]]] nets lost their wires"
  set result [eco_route $::env(REPORTS_DIR)/6_eco_sat_drc.rpt]
}
foreach line $result {
  note $line
}
foreach net [dict values $changed] {
  note "routed: [$net getName]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the chains as revision A's stitch wrote them, with the new flops after their
# neighbours and the spares under their new names
set base $::env(SAT_ECO_BASE)
set in [open $base/scan_order.txt]
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
set lengths {}
while {[gets $in line] >= 0} {
  # the name keeps its escapes, as the database spells it
  if {![regexp {^(\S+) (\S+)$} $line -> chain name]} {
    utl::error FLW 958 "scan order line not understood: $line"
  }
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  puts $order "$chain $name"
  dict incr lengths $chain
  if {[dict exists $scan_inserted $name]} {
    puts $order "$chain [dict get $scan_inserted $name]"
    dict incr lengths $chain
  }
}
close $in
close $order
set chains [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain length} $lengths {
  puts $chains "chain $chain length $length"
}
close $chains

set report [open $::env(REPORTS_DIR)/6_eco_sat.txt w]
puts $report "# generated by flow/vfu_slice/sat_eco.tcl"
puts $report [join $report_lines \n]
close $report
