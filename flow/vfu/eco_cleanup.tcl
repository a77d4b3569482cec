# Not yet a stage of the flow (the Makefile does not run it): its one run,
# r35 on r33, was stopped in its routing (runs/r30_r34_closure.rst).
#
# Clean-up of the top's timing ECO, a stage of its own on the ECO's routed
# database (5_5_eco.odb), timed on the ECO's own extraction after routing
# (5_5_eco_after.spef). It writes 5_6_cleanup.odb, which the final stage
# takes in place of the ECO's database.
#
# - Port buffers: an input port's net keeps one load, its port buffer
#   (input<N>), and every other load moves to that buffer's output. In r33
#   the flow's hold repair at global route had left six scan-enable pins of
#   u_apb and a hold buffer on scan_en's port net beside input702, and
#   sign-off's port_buffers item failed on scan_en.
# - Slew: a net whose loads see more than ECO_CLEANUP_SLEW_PS (300 ps, the
#   specification's 320 ps less a margin) at SS has its driver, an inverter
#   or a buffer, made stronger: first the SLVT cell of the same size (the
#   same footprint), then larger sizes, until the loads are within the
#   target on the same wires. In r33 the ECO's full reroute took two nets
#   that read 238 and 221 ps as routed to 356 and 328 ps (rd_staged[287]
#   from an INVx2 and u_store_port/net12755 from a BUFx2, each about 135 um
#   long), after the ECO's slew step.
# Then the resized cells are legalized with every other cell locked, the
# changed nets lose their wires and are routed again (flow/eco_route.tcl; if
# that fails, every net is routed again along its guides), and the stage
# reports setup, hold and slew on its own extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_5_eco_after.spef

set slew_target [expr {[info exists ::env(ECO_CLEANUP_SLEW_PS)] ? $::env(ECO_CLEANUP_SLEW_PS) : 300.0}]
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
summary "after the ECO"

remove_fillers
global_route -start_incremental
set changed {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# port buffers
set moved_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads [input_pins $net]
  if {[llength $loads] < 2} continue
  set buffer ""
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^input[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    note "port buffers: [$bterm getName] drives [llength $loads] loads and no port buffer"
    continue
  }
  set output [[$buffer getFirstOutput] getNet]
  set others {}
  foreach iterm $loads {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $output
      lappend others [pin_name $iterm]
    }
  }
  incr moved_pins [llength $others]
  dict set changed [$net getName] $net
  dict set changed [$output getName] $output
  note "port buffers: [$bterm getName]: [llength $others] loads moved behind [$buffer getName] ([join $others {, }])"
}
lappend report_lines "port buffers: $moved_pins loads moved"

# slew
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
# stronger cells of the driver's function, weakest first: its own size in
# SLVT, then the larger sizes in its own threshold, then in SLVT
proc stronger_masters {master} {
  if {![regexp {^(INV|BUF)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size fast vt]} {
    return {}
  }
  set sizes [dict get {INV {2 3 4 5 6 8 11 13} BUF {2 3 4 5 6f 8 10 12f 16f}} $kind]
  set names {}
  if {$vt ne "SL"} {
    lappend names ${kind}x${size}${fast}_ASAP7_75t_SL
  }
  foreach next $sizes {
    if {[scan $next %d] <= $size} continue
    foreach flavor [expr {$vt eq "SL" ? {SL} : [list $vt SL]}] {
      lappend names ${kind}x${next}_ASAP7_75t_$flavor
    }
  }
  return [lmap name $names {expr {[[ord::get_db] findMaster $name] ne "NULL" ? $name : [continue]}}]
}
set resized 0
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
    if {$now <= $slew_target} break
  }
  if {[[$inst getMaster] getName] eq $from} {
    note [format "slew: %s, %.1f ps, its driver %s (%s) has no stronger cell here: left" [$net getName] $worst [$inst getName] $from]
    continue
  }
  incr resized
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set changed [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  note [format "slew: %s, %.1f ps: driver %s from %s to %s, %.1f ps on the same wires" \
    [$net getName] $worst [$inst getName] $from [[$inst getMaster] getName] $now]
}
lappend report_lines "slew: $resized drivers resized"
summary "after the changes, on the ECO's wires"

# legalization, every cell but the resized ones locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 1 2] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set changed [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
global_route -end_incremental

# routing: the changed nets, or every net if that fails
source $::env(FLOW_DIR)/eco_route.tcl
set routed 0
if {[dict size $changed]} {
  set rerouted [eco_destroy_wires [dict values $changed]]
  note "route: [dict size $changed] nets changed, [llength $rerouted] lost their wires here"
  if {[catch {eco_route $::env(REPORTS_DIR)/5_6_cleanup_drc.rpt 16} result]} {
    note "route: the incremental route failed ($result); every net is routed again"
  } else {
    lappend report_lines {*}$result
    set routed 1
  }
  if {!$routed} {
    set rerouted [eco_destroy_wires [$block getNets]]
    note "route: full reroute, [llength $rerouted] nets lost their wires"
    lappend report_lines {*}[eco_route $::env(REPORTS_DIR)/5_6_cleanup_drc.rpt]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_6_cleanup.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_cleanup.spef
read_spef $::env(RESULTS_DIR)/5_6_cleanup.spef
summary "after the clean-up"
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
