set level $::env(CHECK_LEVEL)
set results [expr {[info exists ::env(CHECK_RESULTS)] ? $::env(CHECK_RESULTS) : [file dirname $::env(CHECK_ODB)]}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {name passed detail} {
  upvar #0 failures failures
  if {$passed eq "unchecked"} {
    puts [format "NOT CHECKED %-28s %s" $name $detail]
    return
  }
  if {!$passed} {
    incr failures
  }
  puts [format "%-11s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# flow settings
# The flow's own configuration files give the targets' geometry, so the check
# holds the database to what the flow was told.
proc flow_setting {name} {
  upvar #0 level level
  foreach file [list flow/$level/config.mk flow/common.mk] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {[regexp "^export $name\\s*=\\s*(.*)\$" $line -> value]} {
        close $handle
        return [string trim $value]
      }
    }
    close $handle
  }
  error "$name is not set in the flow configuration of $level"
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# aspect
set planned_aspect [expr {$level eq "vfu" ? 0.5 : 1.3}]
set aspect [expr {$die_height / $die_width}]
report aspect [expr {abs($aspect / $planned_aspect - 1) <= 0.02}] \
  [format "height/width %.3f, planned %.2f within 2%%, die %.3f x %.3f um" \
    $aspect $planned_aspect $die_width $die_height]

# starting utilization
# Synthesized cell area plus macro area over the core area, from the
# synthesized netlist of this run.
if {$level eq "vfu_slice"} {
  set synthesized [odb::dbDatabase_create]
  odb::read_db $synthesized $results/1_synth.odb
  set synth_area 0.0
  foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $synth_area / $core_area}]
  report starting_utilization [expr {abs($utilization - 52.0) <= 1.0}] \
    [format "%.2f%% of a %.1f um2 core, planned 52%% within 1 point" $utilization [expr {$core_area / $dbu / $dbu}]]
}

# pins on their edges
proc pin_edges {bterm} {
  upvar #0 die die
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
    }
  }
  return [lsort -unique $edges]
}

if {$level eq "vfu"} {
  set planned_edges {
    iss_* north ld_* north st_* east
    clk west rst_n west pclk west presetn west apb_* west scan_* west
  }
} else {
  set planned_edges {* north}
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern edge} $planned_edges {
    if {[string match $pattern $name]} break
  }
  set edges [pin_edges $bterm]
  if {![llength $edges]} {
    lappend unplaced $name
  } elseif {$edges ne $edge} {
    lappend misplaced "$name ($edges, planned $edge)"
  }
}
report pin_edges [expr {![llength $misplaced] && ![llength $unplaced]}] \
  "[llength $misplaced] on the wrong edge, [llength $unplaced] unplaced [lrange [concat $misplaced $unplaced] 0 4]"

# routing layers
set top_layer [flow_setting MAX_ROUTING_LAYER]
set planned_layer [expr {$level eq "vfu" ? "M7" : "M6"}]
set top_routing [[[ord::get_db] getTech] findLayer $top_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report routing_layers [expr {$top_layer eq $planned_layer && ![llength $high_pins]}] \
  "flow's top layer $top_layer, planned $planned_layer, [llength $high_pins] pins above it"

# monitor keep-out
# The top's keep-out has its west side at a share of the top's width; each
# slice carries the same hole where that place falls inside u_slice1.
set keep_out_size [flow_setting MONITOR_SIZE_UM]
set fraction [flow_setting MONITOR_FRACTION]
set channel [flow_setting SLICE_CHANNEL_UM]
set top_edge [flow_setting TOP_EDGE_UM]
if {$level eq "vfu"} {
  set keep_out_x [expr {$fraction * $die_width}]
} else {
  set top_width [expr {4 * $die_width + 3 * $channel + 2 * $top_edge}]
  # the top steps its slices on the 48 nm M5 track pitch
  set slice_step [expr {floor(($die_width + $channel) / 0.048 + 1e-6) * 0.048}]
  set keep_out_x [expr {$fraction * $top_width - ($top_edge + $slice_step)}]
}
set keep_out [list [expr {round($keep_out_x * $dbu)}] [$die yMin] \
  [expr {round(($keep_out_x + $keep_out_size) * $dbu)}] [expr {[$die yMin] + round($keep_out_size * $dbu)}]]

set intruders {}
foreach inst $cells {
  if {[$inst isPlaced] && [boxes_overlap [inst_box $inst] $keep_out]} {
    lappend intruders [$inst getName]
  }
}
report keep_out_cells [expr {![llength $intruders]}] \
  [format "%d cells in the %.0f um keep-out at x %.3f um %s" [llength $intruders] $keep_out_size \
    $keep_out_x [lrange $intruders 0 4]]

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keep_out 0] && [$box yMin] <= [lindex $keep_out 1] &&
      [$box xMax] >= [lindex $keep_out 2] && [$box yMax] >= [lindex $keep_out 3]} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keep_out 0] && [$box yMin] <= [lindex $keep_out 1] &&
      [$box xMax] >= [lindex $keep_out 2] && [$box yMax] >= [lindex $keep_out 3]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set obstructed [lsort -unique $obstructed]
report keep_out_blockages [expr {$blocked && [llength [lsearch -all -inline -regexp $obstructed {^M[1-4]$}]] == 4}] \
  "placement blockage [expr {$blocked ? "present" : "missing"}], routing obstructions on {$obstructed}"

# routed wires
# This OpenROAD's Tcl cannot walk a routed wire's shapes; its Python
# interface can, in scripts/wire_shapes.py. The routed layers must stay at or
# under the level's planned top layer, the top's wires must cross its slices
# on that layer only, and no wire may lie on M1 to M4 in the keep-out.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
if {!$wired} {
  report routed_layers unchecked "the database has no signal wiring yet"
  report keep_out_wires unchecked "the database has no signal wiring yet"
} else {
  set command [list openroad -python -exit -no_init -no_splash scripts/wire_shapes.py $::env(CHECK_ODB) {*}$keep_out]
  if {$level eq "vfu"} {
    lappend command $planned_layer vfu_slice
  }
  set wires {}
  if {[catch {exec -ignorestderr {*}$command} output]} {
    set wires [dict create error "wire_shapes.py failed: [lindex [split $output \n] end]"]
  } else {
    foreach line [split $output \n] {
      if {[string trim $line] eq ""} {
        continue
      } elseif {[regexp {^layers (M\d+) (\d+)$} $line -> highest shapes]} {
        dict set wires layers [list $highest $shapes]
      } elseif {[regexp {^(keep_out|over_blocks) (\d+) (.*)$} $line -> item count nets]} {
        dict set wires $item [list $count $nets]
      } else {
        dict set wires error "can't read the line '$line' from wire_shapes.py"
        break
      }
    }
  }
  set missing {}
  foreach item [expr {$level eq "vfu" ? {layers keep_out over_blocks} : {layers keep_out}}] {
    if {![dict exists $wires $item]} {
      lappend missing $item
    }
  }
  if {[dict exists $wires error] || [llength $missing]} {
    set why [expr {[dict exists $wires error] ? [dict get $wires error] : "wire_shapes.py gave no line for $missing"}]
    report routed_layers 0 $why
    report keep_out_wires 0 $why
  } else {
    lassign [dict get $wires layers] highest shapes
    set level_of [lmap name [list $highest $planned_layer] {[[[ord::get_db] getTech] findLayer $name] getRoutingLevel}]
    set layers_ok [expr {[lindex $level_of 0] <= [lindex $level_of 1]}]
    set detail "$shapes wire shapes, highest layer $highest, planned $planned_layer"
    if {$level eq "vfu"} {
      lassign [dict get $wires over_blocks] crossing nets
      set layers_ok [expr {$layers_ok && $crossing == 0}]
      append detail ", $crossing shapes below $planned_layer over the slices away from their pins ($nets)"
    }
    report routed_layers $layers_ok $detail
    lassign [dict get $wires keep_out] inside nets
    report keep_out_wires [expr {$inside == 0}] \
      [format "%d wire shapes on M1 to M4 in the keep-out at x %.3f um (%s)" $inside $keep_out_x $nets]
  }
}

# macros
if {$level eq "vfu_slice"} {
  # banks in pairs, each pair's pin edges facing its shared channel
  set planned {MY R0 MY R0}
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list [um [lindex [inst_box $inst] 0]] [$inst getOrient] [$inst getName]]
    }
  }
  set banks [lsort -real -index 0 $banks]
  set orients [lmap bank $banks {lindex $bank 1}]
  report bank_orientation [expr {$orients eq $planned}] \
    "west to east [join [lmap bank $banks {format "%s %s" [lindex $bank 2] [lindex $bank 1]}] {, }]"
} else {
  # slices in one row along the south edge, all R0, with narrow channels
  set slices {}
  set memories {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vfu_slice"} {
      lappend slices $inst
    } else {
      lappend memories $inst
    }
  }
  set row [lsort -integer -index 0 [lmap inst $slices {concat [inst_box $inst] [list [$inst getOrient] [$inst getName]]}]]
  set orients [lsort -unique [lmap slice $row {lindex $slice 4}]]
  set bottoms [lsort -unique [lmap slice $row {lindex $slice 1}]]
  report slice_row [expr {[llength $row] == 4 && $orients eq "R0" && [llength $bottoms] == 1 &&
      [lindex $bottoms 0] == [$core yMin]}] \
    "[llength $row] slices, orientations {$orients}, bottoms at [lmap y $bottoms {um $y}] um, core bottom [um [$core yMin]] um"

  set gaps {}
  for {set i 1} {$i < [llength $row]} {incr i} {
    lappend gaps [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  report channels [expr {$widest <= $channel + 0.001 && $channel <= 12}] \
    "channels [join $gaps {, }] um, at most 12 um"

  set slice_top [tcl::mathfunc::max {*}[lmap slice $row {lindex $slice 3}]]
  set low {}
  foreach inst $memories {
    if {[$inst getOrient] ni {R0 MY MX R180} || [lindex [inst_box $inst] 1] < $slice_top} {
      lappend low "[$inst getName] [$inst getOrient]"
    }
  }
  report memory_placement [expr {![llength $low]}] \
    "[llength $memories] memories in the strip above the slices, upright; outside: $low"

  # the slice's own hole covers the part of the keep-out that lies inside it
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(CHECK_SLICE_ODB)
  set slice_block [[$slice_db getChip] getBlock]
  set covered 1
  foreach slice $row {
    lassign $slice x1 y1 x2 y2
    if {![boxes_overlap [list $x1 $y1 $x2 $y2] $keep_out]} continue
    set need [list [expr {max($x1, [lindex $keep_out 0])}] [expr {max($y1, [lindex $keep_out 1])}] \
      [expr {min($x2, [lindex $keep_out 2])}] [expr {min($y2, [lindex $keep_out 3])}]]
    set found 0
    foreach blockage [$slice_block getBlockages] {
      set box [$blockage getBBox]
      set scale [expr {double($dbu) / [$slice_block getDbUnitsPerMicron]}]
      set hx1 [expr {$x1 + [$box xMin] * $scale}]
      set hy1 [expr {$y1 + [$box yMin] * $scale}]
      set hx2 [expr {$x1 + [$box xMax] * $scale}]
      set hy2 [expr {$y1 + [$box yMax] * $scale}]
      if {$hx1 <= [lindex $need 0] + 1 && $hy1 <= [lindex $need 1] + 1 &&
          $hx2 >= [lindex $need 2] - 1 && $hy2 >= [lindex $need 3] - 1} {
        set found 1
      }
    }
    if {!$found} {
      set covered 0
    }
    puts "            [lindex $slice 5] holds [um [expr {[lindex $need 2] - [lindex $need 0]}]] x [um [expr {[lindex $need 3] - [lindex $need 1]}]] um of the keep-out"
  }
  report slice_hole $covered "the slice's hole covers the keep-out where a slice overlaps it"
}

# scan
# Every flop but the asynchronous-reset synchronizer stages must be a scan flop.
set plain {}
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF[HL]Q} $master]} {
    lappend plain [$inst getName]
  }
}
report scan_flops [expr {![llength $plain] && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

# chains
# Each chain is traced from its scan input through buffers to the next scan
# element: a flop's SI, a lockup latch, a slice's scan input or the scan output.
proc next_elements {net} {
  set found {}
  set nets [list $net]
  for {set hop 0} {$hop < 64 && [llength $nets]} {incr hop} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      } elseif {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {$master eq "vfu_slice" && [string match scan_in* $pin]} {
        lappend found [list slice $inst $pin]
      }
    }
  }
  return $found
}

set chain_count [expr {$level eq "vfu" ? 9 : 8}]
set chained 0
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set latches 0
  set slices 0
  set last ""
  set end ""
  while {$net ne "NULL" && $flops < 100000} {
    set elements [next_elements $net]
    if {[llength $elements] != 1} {
      set end "[llength $elements] scan elements after [expr {$last eq {} ? {the input} : [$last getName]}]"
      break
    }
    lassign [lindex $elements 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "flop"} {
      incr flops
      set last $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      incr latches
      set net [[$object findITerm Q] getNet]
    } else {
      if {$pin ne "scan_in\[$chain\]"} {
        set end "enters [$object getName] on $pin"
        break
      }
      incr slices
      set net [[$object findITerm scan_out\[$chain\]] getNet]
    }
  }
  incr chained $flops
  lappend lengths $flops
  set expected_slices [expr {$level eq "vfu" && $chain < 8 ? 4 : 0}]
  if {$end ne "scan_out\[$chain\]" || $slices != $expected_slices || $latches != $slices ||
      ($last ne "" && [string match *_sync?stage1_q* [$last getName]])} {
    lappend broken "chain $chain: $flops flops, $latches latches, $slices slices, ends at $end"
  }
}
report scan_chains [expr {![llength $broken] && $chained == $scan_flops}] \
  "$chain_count chains of [join $lengths /] flops hold $chained of $scan_flops scan flops [join $broken {; }]"

puts "$failures failed"
exit [expr {$failures > 0}]
