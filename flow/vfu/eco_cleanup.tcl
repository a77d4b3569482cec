# Clean-up of the top's timing ECO (make top-cleanup), a stage of its own on
# the ECO's routed database (5_5_eco.odb), timed on the ECO's own extraction
# after routing (5_5_eco_after.spef), which is sign-off's extraction too. It
# writes 5_6_cleanup.odb, which the final stage takes in place of the ECO's
# database.
#
# Slew: the ECO repairs slew before its routing, which then routes every net
# again, so a net can come out longer than the ECO timed it. In r33 and r36
# the same two nets read 356 and 328 ps, then 339 and 332 ps at SS after the
# ECO (rd_staged[287] from an INVx2 and u_store_port/net12755 from a BUFx2,
# each about 135 um long), against the specification's 320 ps; before the
# ECO's routing, r33 read them at 238 and 221 ps. A net whose loads see more
# than ECO_CLEANUP_SLEW_PS (300 ps) at SS has its driver made stronger:
# first the SLVT cell of the same size, which keeps the footprint, the pins
# and so the wires, and stands if it brings the loads within
# ECO_CLEANUP_SAME_WIRES_PS (310 ps: the extraction on unchanged wires is
# sign-off's, r33's 355.5 ps read alike in both); then, for an inverter or a
# buffer, larger sizes until the loads are within ECO_CLEANUP_SLEW_PS.
#
# A driver that changes width is legalized with every other cell locked,
# and then every net is routed again along its guides (flow/eco_route.tcl):
# a route of only the changed nets does not converge on this layout, since
# the router finds markers among the kept wires (r35: 31 markers, r36's
# first try 45 at 40% of the first pass, for four changed nets). With no
# width changed nothing is routed. The stage then extracts the layout and
# reports setup, hold and every net still over 320 ps at SS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_5_eco_after.spef

set slew_target [expr {[info exists ::env(ECO_CLEANUP_SLEW_PS)] ? $::env(ECO_CLEANUP_SLEW_PS) : 300.0}]
set same_wires_target [expr {[info exists ::env(ECO_CLEANUP_SAME_WIRES_PS)] ? $::env(ECO_CLEANUP_SAME_WIRES_PS) : 310.0}]
set report_lines {}
proc note {line} {
  puts "cleanup: $line"
  lappend ::report_lines $line
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
# input_pins
source $::env(FLOW_DIR)/vfu/cts_procs.tcl
# eco_signal_nets, eco_destroy_wires, eco_route
source $::env(FLOW_DIR)/eco_route.tcl
summary "after the ECO"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# slew
proc width_of {master} {
  return [[[ord::get_db] findMaster $master] getWidth]
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [input_pins $net] {
    set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
# stronger cells of the driver's function, weakest first: the same cell in
# SLVT (same footprint), then, for an inverter or a buffer, the larger sizes
# in its own threshold and in SLVT
proc stronger_masters {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> cell vt]} {
    return {}
  }
  set names {}
  if {$vt ne "SL"} {
    lappend names ${cell}_ASAP7_75t_SL
  }
  if {[regexp {^(INV|BUF)x([0-9]+)f?$} $cell -> kind size]} {
    foreach next [dict get {INV {2 3 4 5 6 8 11 13} BUF {2 3 4 5 6f 8 10 12f 16f}} $kind] {
      if {[scan $next %d] <= $size} continue
      foreach flavor [expr {$vt eq "SL" ? {SL} : [list $vt SL]}] {
        lappend names ${kind}x${next}_ASAP7_75t_$flavor
      }
    }
  }
  return [lmap name $names {expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]}}]
}
set resized 0
set swaps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set worst [worst_load_slew $net]
  if {$worst <= $slew_target} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    note [format "slew: %s, %.1f ps, driven by a port: left" [$net getName] $worst]
    continue
  }
  set inst [$driver getInst]
  set from [[$inst getMaster] getName]
  set now $worst
  foreach name [stronger_masters $from] {
    $inst swapMaster [[ord::get_db] findMaster $name]
    set now [worst_load_slew $net]
    set same_width [expr {[[$inst getMaster] getWidth] == [width_of $from]}]
    if {$now <= ($same_width ? $same_wires_target : $slew_target)} break
  }
  if {[[$inst getMaster] getName] eq $from} {
    note [format "slew: %s, %.1f ps, its driver %s (%s) has no stronger cell: left" [$net getName] $worst [$inst getName] $from]
    continue
  }
  incr resized
  dict set swaps [$inst getName] [list $from [[$inst getMaster] getName]]
  note [format "slew: %s, %.1f ps: driver %s from %s to %s, %.1f ps on the ECO's wires" \
    [$net getName] $worst [$inst getName] $from [[$inst getMaster] getName] $now]
}
lappend report_lines "slew: $resized drivers resized"
summary "after the changes, on the ECO's wires"

# A cell of the same width keeps its pins, and so its wires, where they
# were: with no width changed, nothing is placed or routed. Under the
# incremental global route, a resized cell's nets would lose their wires
# at its end (on r36 four nets were left without wires that way, and
# sign-off's parasitics check failed on them), so the swaps are undone,
# the incremental global route starts, and they are made again under it.
set widened {}
dict for {name swap} $swaps {
  lassign $swap from to
  if {[width_of $from] != [width_of $to]} {
    lappend widened $name
  }
}
if {[llength $widened]} {
  dict for {name swap} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $swap 0]]
  }
  remove_fillers
  global_route -start_incremental
  dict for {name swap} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $swap 1]]
  }
  # legalization, every cell but those that changed width locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before $name] && [width_of [lindex [dict get $before $name] 0]] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  # every net again along its guides
  set rerouted [eco_destroy_wires [$block getNets]]
  note "route: full reroute, [llength $widened] cells wider, [llength $rerouted] nets lost their wires here"
  lappend report_lines {*}[eco_route $::env(REPORTS_DIR)/5_6_cleanup_drc.rpt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
} else {
  note "route: no cell changed width, no net placed or routed again"
}
# every net that the router routes has wires
set open {}
foreach net [eco_signal_nets] {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  utl::error FLW 945 "[llength $open] nets without wires after the clean-up: [join [lrange $open 0 9] {, }]"
}
orfs_write_db $::env(RESULTS_DIR)/5_6_cleanup.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_cleanup.spef
read_spef $::env(RESULTS_DIR)/5_6_cleanup.spef
summary "after the clean-up"
dict for {name swap} $swaps {
  set net [[[$block findInst $name] getFirstOutput] getNet]
  note [format "slew: %s, %.1f ps at SS after the clean-up" [$net getName] [worst_load_slew $net]]
}
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set worst [worst_load_slew $net]
  if {$worst > 320.0} {
    incr over
    note [format "slew: %s still %.1f ps at SS" [$net getName] $worst]
  }
}
note "slew: $over nets over 320 ps after the clean-up"
set report [open $::env(REPORTS_DIR)/5_6_cleanup.txt w]
puts $report "# generated by flow/vfu/eco_cleanup.tcl"
puts $report [join $report_lines \n]
close $report
