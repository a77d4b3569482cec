# Timing ECO on the routed database (the stage after detailed routing).
#
# Steps, in order, each on the timing of the one before:
#   1. extraction of the routed layout in a session of its own, and a summary
#      of setup and hold at SS and FF;
#   2. setup (ECO_SETUP_VT_SWAP=1): cells on the worst path into each endpoint
#      under ECO_SETUP_MARGIN_PS (5 ps) at SS go from LVT to SLVT, at most
#      three rounds;
#   3. clock slew (ECO_CLOCK_SLEW_PS, 0 = off): register clock pins over the
#      limit at SS get a buffer among them on their leaf net, or with
#      ECO_CLOCK_SLEW_FIX=move the leaf net's buffer moves to the centre of
#      its clock pins and its balancing loads go;
#   4. signal slew against ECO_SLEW_TARGET_PS (288 ps, nine tenths of the
#      specification's 320 ps): ECO_SLEW_REPAIR=split (the default) puts a
#      buffer on each group of loads of a slow net; =resizer hands the slow
#      nets, output-port nets among them, to repair_design, chains strong
#      buffers along the cell loads of any that it leaves, and puts a row of
#      them between such a net's driver and its output port;
#   5. a level's own steps (ECO_STEPS, scripts under flow/ sourced in
#      order; the top's are TOP_ECO_STEPS in the Makefile, each described
#      in its own file);
#   6. hold: data pins of registers, memories and blocks under
#      ECO_HOLD_MARGIN_PS (5 ps; ECO_HOLD_BLOCK_MARGIN_PS at blocks, and
#      ECO_HOLD_INPUT_MARGIN_PS where the input ports ECO_HOLD_INPUT_PORTS
#      reach) get a delay cell while they keep 60 ps of setup, at most
#      ECO_HOLD_ROUNDS (4) rounds;
#      ECO_HOLD_WALK=1 moves the cell back along the hold path to the first
#      pin with that setup to spare, and with ECO_HOLD_LIVE=1 each cell reads
#      hold and setup again as it goes in;
#   7. detailed placement of the new and resized cells, the others locked;
#   8. routing: every net again along its guides (the default), or with
#      ECO_INCREMENTAL_ROUTE=1 only the changed nets, ECO_ROUTE_PASSES router
#      passes at most (flow/eco_route.tcl);
#   9. fill, the database (5_5_eco.odb), the extraction after the ECO and
#      the report (5_5_eco.txt).
# Steps 2, 3 and 5 are off by default and step 4 splits nets, so that the
# partition's ECO runs as it did for r11.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# limits
# the specification's slew limit, with a tenth kept back for the wires of the
# new nets, which are timed without parasitics until the final extraction
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET_PS)] ? $::env(ECO_SLEW_TARGET_PS) : 0.9 * 320.0}]
# the setup slack an endpoint must keep to take a hold cell
set hold_setup_floor 60.0
set slew_buffer BUFx6f_ASAP7_75t_L
set hold_cell HB1xp67_ASAP7_75t_L
set loads_per_buffer 24
proc knob {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# steps that a level turns on from its ECO command line
# Each is off by default, so that the partition's ECO runs as it did for r11.
set setup_vt_swap [knob ECO_SETUP_VT_SWAP 0]
set setup_margin [knob ECO_SETUP_MARGIN_PS 5.0]
set clock_slew_limit [knob ECO_CLOCK_SLEW_PS 0]
set clock_slew_fix [knob ECO_CLOCK_SLEW_FIX buffer]
set hold_walk [knob ECO_HOLD_WALK 0]
set slew_repair [knob ECO_SLEW_REPAIR split]
set hold_margin [knob ECO_HOLD_MARGIN_PS 5.0]
set hold_block_margin [knob ECO_HOLD_BLOCK_MARGIN_PS $hold_margin]
# register data pins that the input ports ECO_HOLD_INPUT_PORTS (patterns)
# reach get ECO_HOLD_INPUT_MARGIN_PS, if larger
set hold_input_ports [knob ECO_HOLD_INPUT_PORTS ""]
set hold_input_margin [knob ECO_HOLD_INPUT_MARGIN_PS $hold_margin]
set hold_rounds [knob ECO_HOLD_ROUNDS 4]
set level_steps [knob ECO_STEPS ""]
set hold_live [knob ECO_HOLD_LIVE 0]
set clock_buffer BUFx12_ASAP7_75t_L
set driver_buffer BUFx12f_ASAP7_75t_L
set chain_span [expr {60 * [$block getDbUnitsPerMicron]}]

proc ps {time} {
  return [sta::time_sta_ui $time]
}

proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# a line of the ECO's report (5_5_eco.txt), also written to the log; the
# level's own steps write theirs with it too
set report_lines {}
proc note {line} {
  puts "eco: $line"
  lappend ::report_lines $line
}

# worst setup, worst hold and setup TNS at SS and FF, into the report
proc summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps" $label $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::worst_slack_scene $scene min]] \
      [ps [sta::total_negative_slack_scene_cmd $scene max]]]
  }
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
proc insert_cell {master prefix loads {location {}}} {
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
  if {![llength $location]} {
    set location [centre $loads]
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

# A chain of MASTER cells along LOADS, which sit on one net whose driver
# stands at DRIVER (x y): the loads, nearest the driver first, fall into
# groups of up to SPAN in distance, and each group gets a cell that drives the
# group and the next group's cell, beside the driver for the nearest group
# and at the group's centre for the others. Returns the cell count.
proc chain_cells {master prefix loads driver span} {
  lassign $driver dx dy
  set keyed [lsort -integer -index 1 [lmap iterm $loads {
    lassign [centre [list $iterm]] x y
    list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
  }]]
  set groups {}
  set group {}
  set start 0
  foreach item $keyed {
    lassign $item iterm distance
    if {[llength $group] && $distance - $start > $span} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start $distance
    }
    lappend group $iterm
  }
  lappend groups $group
  # farthest group first, so that each cell's input joins the nearer group;
  # the nearest group's cell stands beside the driver
  set next {}
  set index [llength $groups]
  foreach group [lreverse $groups] {
    set location [expr {[incr index -1] ? [centre $group] : $driver}]
    set cell [insert_cell $master $prefix [concat $group $next] $location]
    set next [list [$cell findITerm A]]
  }
  return [llength $groups]
}

# A row of MASTER cells from the driver of NET to its output port BTERM, one
# each SPAN of the distance between them, the last beside the port. The port
# keeps its net, as the resizer's port buffers leave it; the driver and the
# net's cell loads move to a net of their own. Returns the cell count.
proc repeat_to_port {master prefix net bterm span} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [centre [list $driver]] dx dy
  lassign [centre [list $bterm]] px py
  set count [expr {max(1, int(ceil((abs($px - $dx) + abs($py - $dy)) / double($span))))}]
  set previous [odb::dbNet_create $block ${prefix}_input_[expr {$::eco_cells + 1}]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  for {set step 1} {$step <= $count} {incr step} {
    set index [incr ::eco_cells]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    [$cell findITerm A] connect $previous
    set previous [expr {$step < $count ? [odb::dbNet_create $block ${prefix}_net_$index] : $net}]
    [$cell findITerm Y] connect $previous
    $cell setLocation [expr {$dx + ($px - $dx) * $step / $count}] [expr {$dy + ($py - $dy) * $step / $count}]
    $cell setPlacementStatus PLACED
  }
  return $count
}

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the routed layout's extraction, in a session of its own
exec env EXTRACT_ODB=5_route.odb EXTRACT_SDC=5_route.sdc EXTRACT_SPEF=5_5_eco_before.spef \
  $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract_routed.tcl \
  >@ stdout 2>@ stderr
read_spef $::env(RESULTS_DIR)/5_5_eco_before.spef
summary "routed"

# each net's pins as routed, to tell later which nets the ECO has changed
proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {pin_name $iterm}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
set routed_pins {}
if {$slew_repair eq "resizer"} {
  foreach net [$block getNets] {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Times the nets that the ECO has not changed on their extracted wires again,
# and the others on placement parasitics. read_spef drops the resizer's
# estimates of every net, and a later read_spef adds to the nets read before,
# so the routed extraction is copied without the sections of changed nets and
# read, and then the placement estimate's sections of the changed nets. Up to
# r24 only the first file was read, and the changed nets had no wires at all
# in the ECO's timing: r24's port-skew step moved a register's clock pin to a
# leaf net, and the hold step read that register as met where sign-off read
# -1.7 ps at FF. Returns the count of changed nets.
proc reannotate {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $::routed_pins $name] && [dict get $::routed_pins $name] eq [net_pins $net]} {
      dict set kept [string map {\\ {}} $name] 1
    }
  }
  # the placement estimate of every net, in a file a corner (the corners'
  # wires are alike); read_spef below drops it from the session
  estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_5_eco_estimate.spef
  set changed 0
  foreach {source target keep} [list 5_5_eco_before.spef 5_5_eco_kept.spef 1 \
      5_5_eco_estimate_slow.spef 5_5_eco_changed.spef 0] {
    set count [spef_sections $::env(RESULTS_DIR)/$source $::env(RESULTS_DIR)/$target $kept $keep]
    if {!$keep} {
      set changed $count
    }
  }
  read_spef $::env(RESULTS_DIR)/5_5_eco_kept.spef
  read_spef $::env(RESULTS_DIR)/5_5_eco_changed.spef
  return $changed
}

# Copies the SPEF file SOURCE into TARGET with its header and the sections
# of the nets that are (KEEP 1) or are not (KEEP 0) keys of NAMES, and
# returns the count of sections copied.
proc spef_sections {source target names keep} {
  set in [open $source]
  set out [open $target w]
  set map {}
  set mapping 0
  set copy 1
  set copied 0
  while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set mapping 1
    } elseif {$mapping && [regexp {^\*[A-Z]} $line]} {
      set mapping 0
    } elseif {$mapping && [regexp {^(\*\d+) (.*)$} $line -> index name]} {
      dict set map $index [string map {\\ {}} $name]
    }
    if {[regexp {^\*D_NET (\S+)} $line -> index]} {
      set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string map {\\ {}} $index]}]
      set copy [expr {[dict exists $names $name] == $keep}]
      incr copied $copy
    }
    if {$copy} {
      puts $out $line
    }
    if {!$copy && $line eq "*END"} {
      set copy 1
    }
  }
  close $in
  close $out
  return $copied
}

remove_fillers
global_route -start_incremental

# the odb terminal of an STA pin, and whether it belongs to a register, a
# memory or a block
proc db_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}
proc is_storage {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# The data pins of the worst path of kind KIND (max or min) into PIN, from
# the pin before the endpoint back to the startpoint's output; the walk stops
# at a register, memory, block or port, so it never enters a clock tree.
proc data_pins_back {pin kind} {
  set ends [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set pins {}
  foreach step [lrange [[[lindex $ends 0] path] pins] 1 end] {
    set iterm [db_iterm $step]
    if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} break
    if {[is_storage $iterm]} break
    lappend pins [list $step $iterm]
  }
  return $pins
}

# setup
# Cells on the worst path into each endpoint under setup_margin at SS go from
# LVT to SLVT, a round at a time, at most three.
if {$setup_vt_swap} {
  set swapped 0
  for {set round 1} {$round <= 3} {incr round} {
    # the endpoints first: the next search frees these path ends
    set endpoints [lmap end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin] {lindex [[$end path] pins] 0}]
    set count [llength $endpoints]
    foreach endpoint $endpoints {
      foreach step [data_pins_back $endpoint max] {
        set inst [[lindex $step 1] getInst]
        set name [[$inst getMaster] getName]
        # hold cells keep their delay, and cells barred from use stay
        if {![string match *_ASAP7_75t_L $name] || [string match HB* $name] || [string match *xp* $name]} continue
        set faster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swapped
      }
    }
    note [format "setup round %d: %d endpoints under %.0f ps, %d cells to SLVT in all" $round $count $setup_margin $swapped]
    if {!$count} break
  }
  summary "after the threshold swap"
}

# cells that a step moves, which detailed placement below legalizes
set eco_unlocked {}
set dbu [$block getDbUnitsPerMicron]

# clock
# Register clock pins over clock_slew_limit at SS, far out on their leaf's
# wire, get a buffer among them on each leaf net, or with
# ECO_CLOCK_SLEW_FIX=move the leaf's own buffer moves among them.
if {$clock_slew_limit > 0} {
  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
      set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
      if {$slew > $clock_slew_limit} {
        dict lappend far [[$iterm getNet] getName] $iterm
      }
    }
  }
  set clock_buffers 0
  set clock_moves 0
  foreach {name iterms} $far {
    set net [[lindex $iterms 0] getNet]
    set driver [$net getFirstOutput]
    if {$clock_slew_fix eq "move" && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      # The leaf's own buffer moves to the centre of its clock pins, and
      # its balancing loads (cells whose output drives nothing) go: a
      # buffer put in among the pins would add its delay to their arrival.
      set buffer [$driver getInst]
      set sinks {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
        set load [$iterm getInst]
        set output [$load getFirstOutput]
        set loads 0
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          foreach other [[$output getNet] getITerms] {
            if {[$other isInputSignal]} {
              incr loads
            }
          }
        }
        if {![[$load getMaster] isSequential] && !$loads} {
          lappend dummies $load
        } else {
          lappend sinks $iterm
        }
      }
      set from [$buffer getLocation]
      $buffer setLocation {*}[centre $sinks]
      lappend eco_unlocked [$buffer getName]
      foreach load $dummies {
        set output [$load getFirstOutput]
        set dangling [expr {$output ne "NULL" ? [$output getNet] : "NULL"}]
        odb::dbInst_destroy $load
        if {$dangling ne "NULL" && ![llength [$dangling getITerms]] && ![llength [$dangling getBTerms]]} {
          odb::dbNet_destroy $dangling
        }
      }
      incr clock_moves
      note [format "clock: %s, %d register clock pins over %.0f ps: its buffer %s moved from (%.1f, %.1f) to the centre of its %d clock pins, %d balancing loads removed" \
        $name [llength $iterms] $clock_slew_limit [$buffer getName] \
        [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] [llength $sinks] [llength $dummies]]
      continue
    }
    set cell [insert_cell $clock_buffer eco_clock_buffer $iterms]
    [[$cell findITerm Y] getNet] setSigType CLOCK
    incr clock_buffers
    note [format "clock: %s, %d register clock pins over %.0f ps, 1 buffer" $name [llength $iterms] $clock_slew_limit]
  }
  lappend report_lines "clock: $clock_buffers buffers, $clock_moves leaf buffers moved"
}

# slew
# A net whose loads see more than the target gets a buffer for each group of
# up to loads_per_buffer loads, grouped along the net's longer side (or, with
# ECO_SLEW_REPAIR=resizer, is rebuffered by the resizer, below).
set slow_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # an output port is a load too, for the resizer's repair (r21's scan_out[7]
  # read 712 ps at sign-off, at the end of 263 um of unbuffered wire)
  set port_slews {}
  if {$slew_repair eq "resizer"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend port_slews [get_property [sta::find_pin [$bterm getName]] slew_max]
      }
    }
  }
  if {![llength $loads] && ![llength $port_slews]} continue
  set worst [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [sta::find_pin [pin_name $iterm]] slew_max}] {*}$port_slews]
  if {$worst > $slew_target} {
    lappend slow_nets [list $net $loads $worst]
  }
}
set slew_buffers 0
if {$slew_repair eq "split"} {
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
  note [format "slew: %s, %d loads at up to %.1f ps, %d buffers" $name [llength $loads] $worst $groups]
}
lappend report_lines "slew: $slew_buffers buffers on [llength $slow_nets] nets"
}

# slew, by the resizer
# Every signal net but the slow ones is held, and repair_design rebuffers
# those on placement parasitics against the target (in a trial, parasitics
# from the incremental global route stopped with EST-0005 once the ECO had
# inserted cells). A
# slow net that it leaves as it was gets a chain of strong buffers from its
# driver along its loads (one beside the driver where the loads lie
# together). This comes before the hold cells: in r13, whose hold cells came
# first, the chains sped up paths that had met hold on slow wires.
if {$slew_repair eq "resizer"} {
  set slow_names {}
  foreach entry $slow_nets {
    set net [lindex $entry 0]
    set driver [$net getFirstOutput]
    dict set slow_names [$net getName] [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  }
  # a slow net driven by an input port gets a chain of buffers along its
  # loads, since repair_design leaves such nets alone
  foreach entry $slow_nets {
    set net [lindex $entry 0]
    if {[$net getFirstOutput] ne "NULL"} continue
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    if {$port eq ""} continue
    set current {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend current $iterm
      }
    }
    set box [$port getBBox]
    set cells [chain_cells $driver_buffer eco_chain_buffer $current \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $chain_span]
    note [format "slew: %s, driven by its port: a chain of %d buffers along its loads" [$net getName] $cells]
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[dict exists $slow_names [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  set cells_before [llength [$block getInsts]]
  estimate_parasitics -placement
  set_max_transition $slew_target [current_design]
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  note "slew: [llength $slow_nets] nets over [format %.0f $slew_target] ps, [expr {[llength [$block getInsts]] - $cells_before}] buffers from repair_design"
  set drive_buffers 0
  foreach entry $slow_nets {
    lassign $entry net loads worst
    set name [$net getName]
    set now [$block findNet $name]
    if {$now eq "NULL"} continue
    set driver [$now getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [dict get $slow_names $name]} continue
    set current {}
    foreach iterm [$now getITerms] {
      if {[$iterm isInputSignal]} {
        lappend current $iterm
      }
    }
    if {![llength $current] || [llength $current] != [llength $loads]} continue
    set inst [$driver getInst]
    set cells [chain_cells $driver_buffer eco_chain_buffer $current [centre [list $driver]] $chain_span]
    incr drive_buffers $cells
    note [format "slew: %s, %d loads at up to %.1f ps, left by repair_design: a chain of %d buffers from %s" \
      $name [llength $current] $worst $cells [$inst getName]]
  }
  lappend report_lines "slew: $drive_buffers buffers in chains"
  # an output port at the end of a slow net that repair_design left as it
  # was (on placement parasitics the net reads under the target) gets a row
  # of strong buffers from the net's driver to the port: r21's and r24's
  # scan_out[7] read 712 ps at sign-off, at the end of 263 um of wire
  set port_buffers 0
  foreach entry $slow_nets {
    lassign $entry net loads worst
    set driver_name [dict get $slow_names [$net getName]]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      set now [$bterm getNet]
      set driver [$now getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $driver_name} continue
      set cells [repeat_to_port $driver_buffer eco_port_buffer $now $bterm $chain_span]
      incr port_buffers $cells
      note [format "slew: %s, left by repair_design: %d buffers from %s to the port" \
        [$bterm getName] $cells [[$driver getInst] getName]]
    }
  }
  lappend report_lines "slew: $port_buffers buffers to output ports"
  # the hold cells below are placed on the extracted wires of the nets left
  # as routed, and on placement parasitics for the rest
  set dropped [reannotate]
  note "slew: $dropped changed nets timed on placement parasitics, the rest on the routed extraction"
  summary "after the slew repair"
}

# a level's own steps, each a script that uses the variables and procedures
# above; a step that moves a cell puts its name in eco_unlocked (set above),
# so that detailed placement below legalizes it
foreach script $level_steps {
  source $::env(FLOW_DIR)/$script
}

# hold
# Register, memory and block data pins under the margin get delay cells at
# the pin, one a round until the margin is met, at most hold_rounds, and only while
# the pin keeps hold_setup_floor of setup slack. Timing is read again after
# each round; the new nets have no wires yet.
set hold_cells 0
set short {}
set input_reached {}
foreach pattern $hold_input_ports {
  foreach pin [get_fanout -from [get_ports $pattern] -flat -endpoints_only] {
    dict set input_reached [get_full_name $pin] 1
  }
}
proc hold_margin_at {iterm} {
  upvar #0 hold_margin hold_margin hold_block_margin hold_block_margin \
    hold_input_margin hold_input_margin input_reached input_reached
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $hold_block_margin
  }
  if {[dict size $input_reached]
      && [dict exists $input_reached [get_full_name [sta::find_pin [pin_name $iterm]]]]} {
    return [expr {max($hold_margin, $hold_input_margin)}]
  }
  return $hold_margin
}
for {set round 1} {$round <= $hold_rounds} {incr round} {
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
      set margin [hold_margin_at $iterm]
      if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
      lappend misses [list $iterm $slack [get_property $pin slack_max]]
    }
  }
  if {![llength $misses]} break
  set added 0
  foreach miss $misses {
    lassign $miss iterm slack setup
    if {$hold_live} {
      # as timed now, after the cells that this round has put in before it
      set pin [sta::find_pin [pin_name $iterm]]
      set slack [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set margin [hold_margin_at $iterm]
      if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    }
    if {$setup ne "INF" && $setup < $hold_setup_floor} {
      set back ""
      if {$hold_walk} {
        # the first pin back on the hold path with the setup slack to spare
        foreach step [data_pins_back [sta::find_pin [pin_name $iterm]] min] {
          lassign $step pin candidate
          if {[get_property $pin direction] ne "input"} continue
          set spare [get_property $pin slack_max]
          if {$spare ne "INF" && $spare < $hold_setup_floor} continue
          set back $candidate
          break
        }
      }
      if {$back eq ""} {
        dict set short [pin_name $iterm] [format "%.1f ps hold, %.1f ps setup" $slack $setup]
        continue
      }
      dict unset short [pin_name $iterm]
      note [format "hold: %s, %.1f ps hold, %.1f ps setup: delay cell at %s" [pin_name $iterm] $slack $setup [pin_name $back]]
      set iterm $back
    }
    insert_cell $hold_cell eco_hold_cell [list $iterm]
    incr hold_cells
    incr added
  }
  set under [format "%.0f ps" $hold_margin]
  if {$hold_block_margin != $hold_margin} {
    append under [format " (%.0f ps at blocks)" $hold_block_margin]
  }
  if {[dict size $input_reached] && $hold_input_margin > $hold_margin} {
    append under [format " (%.0f ps at %d pins from %s)" $hold_input_margin [dict size $input_reached] $hold_input_ports]
  }
  note [format "hold round %d: %d pins under %s, %d delay cells" $round [llength $misses] $under $added]
  if {!$added} break
}
foreach {name why} $short {
  note "hold: $name left, $why"
}
lappend report_lines "hold: $hold_cells delay cells"

# only the new cells, those resized to another width and those that a
# level's step has moved (names in eco_unlocked) move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" && $name ni $eco_unlocked
      && [[[ord::get_db] findMaster [lindex [dict get $before $name] 0]] getWidth] == [[$inst getMaster] getWidth]} {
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
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
note "cells: $::eco_cells added, $resized resized, $moved moved"
global_route -end_incremental

# routing
# Only the nets whose pins changed or whose cells moved lose their wires, and
# eco_route (flow/eco_route.tcl) routes them, ripping up the kept wires that
# its markers name, each route capped at ECO_ROUTE_PASSES of the router's
# passes (r18's incremental attempt stayed at 494 markers from its fifth pass
# to its 63rd). If that fails, the tool's message goes into the report,
# every net loses its wires and is routed again along its guides, as every
# ECO up to r19 did. The full reroute is the default: on r20's partition the
# incremental route of 57 changed nets left 797 markers after its first pass
# (292 metal-spacing on M1 and 452 on M2, among kept wires) and 743 after its
# third, so ECO_INCREMENTAL_ROUTE=1 turns it on.
set incremental [knob ECO_INCREMENTAL_ROUTE 0]
source $::env(FLOW_DIR)/eco_route.tcl
set routed 0
if {$incremental} {
  set rerouted [eco_destroy_wires [dict values $changed]]
  note "route: [dict size $changed] nets changed, [llength $rerouted] lost their wires here"
  if {[catch {eco_route $::env(REPORTS_DIR)/5_5_eco_drc.rpt [knob ECO_ROUTE_PASSES 16]} result]} {
    note "route: the incremental route failed ($result); every net is routed again"
  } else {
    lappend report_lines {*}$result
    set routed 1
  }
}
if {!$routed} {
  set rerouted [eco_destroy_wires [$block getNets]]
  note "route: full reroute, [dict size $changed] nets changed, [llength $rerouted] lost their wires here"
  lappend report_lines {*}[eco_route $::env(REPORTS_DIR)/5_5_eco_drc.rpt]
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction below, which drops the
# router's patches: written after it, the r10 partition lost them and broke
# 14,025 minimum-area rules on M2.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb

extract 5_5_eco_after
summary "after the ECO"
report_check_types -max_slew -violators
set report [open $::env(REPORTS_DIR)/5_5_eco.txt w]
puts $report "# generated by flow/timing_eco.tcl"
puts $report "cells added: $::eco_cells"
puts $report [join $report_lines \n]
close $report
