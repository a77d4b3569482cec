# The flow sources this inside a procedure, so the procedures below share
# these through the global namespace.
set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_block $block
set ::scan_enable [[$block findBTerm scan_en] getNet]
set ::scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock source of a register pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ordering by location
# The flops are cut into strips across the edge that holds the scan pins, one
# strip a chain. Each chain runs out along one half of its strip and back along
# the other, so that it starts and ends near that edge.
proc order_chains {flops count edge} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set across [expr {$edge in {north south} ? $x : $y}]
    set along [expr {$edge in {north south} ? $y : $x}]
    if {$edge in {north east}} {
      set along [expr {-$along}]
    }
    lappend keyed [list $flop $across $along]
  }
  set keyed [lsort -real -index 1 $keyed]

  set chains {}
  set total [llength $keyed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $keyed $first $last]
    set half [expr {[llength $strip] / 2}]
    set out [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $out $back] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# A synchronizer's first stage must not end a chain, where its output would
# leave the domain. The last other flop moves to the end instead.
proc keep_first_stage_inside {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *_sync?stage1_q* [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  return $chain
}

# Placed cells feeding a pin. A buffer or latch is placed between its two
# pins and legalized with the rest later.
proc add_cell {master name input_net output_net location} {
  set cell [odb::dbInst_create $::scan_block $master $name]
  set input_pin [expr {[string match DLL* [$master getName]] ? "D" : "A"}]
  set output_pin [expr {[string match DLL* [$master getName]] ? "Q" : "Y"}]
  [$cell findITerm $input_pin] connect $input_net
  [$cell findITerm $output_pin] connect $output_net
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

# Names of new cells and nets carry no brackets, which parasitics files
# would read as bus bits.
proc plain_name {port} {
  return [string map {[ _ ] {}} $port]
}

# net that a scan input feeds: the port buffer's output, or a new buffer's
proc scan_source {port} {
  set bterm [$::scan_block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  set buffered [odb::dbNet_create $::scan_block [plain_name $port]_scan]
  add_cell $::scan_buffer [plain_name $port]_buffer $net $buffered [centre $bterm]
  return $buffered
}

# Scan output: the constant that drives it until now is replaced by the chain's
# last net, through the port buffer or a new one.
proc scan_sink {port net} {
  set bterm [$::scan_block findBTerm $port]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_unloaded_tie $old
    return
  }
  if {$driver ne ""} {
    $driver disconnect
    remove_unloaded_tie [$driver getNet]
    set tie [$driver getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  add_cell $::scan_buffer [plain_name $port]_buffer $net $port_net [centre $bterm]
}

proc remove_unloaded_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  foreach tie $ties {
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Chains one flop after the next from a source net. Returns the last output.
proc stitch {flops net} {
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    remove_unloaded_tie $old
    $scan_input connect $net
    set enable [$flop findITerm SE]
    if {[$enable getNet] ne $::scan_enable} {
      set old [$enable getNet]
      $enable disconnect
      remove_unloaded_tie $old
      $enable connect $::scan_enable
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::scan_block [$flop getName]_scan_out]
      [$flop findITerm QN] connect $net
    }
  }
  return $net
}

# flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {utl::error FLW 921 "scan flop [$inst getName] has no clock port behind its clock pin"}
  }
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vfu_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set order [open $::env(RESULTS_DIR)/scan_order.txt w]

# core clock chains
# Eight chains leave the scan pins' edge. At the top, the RTL already runs
# chain k from scan_in[k] through chain k of every slice in turn, with a
# lockup latch between two slices; the top's own flops are stitched after the
# last slice, behind a lockup latch of their own, and end on scan_out[k].
set edge [expr {[llength $slices] ? "west" : "north"}]
set chains [order_chains $core_flops 8 $edge]
set core_clock [[$block findBTerm clk] getNet]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [keep_first_stage_inside [lindex $chains $chain]]
  if {[llength $slices]} {
    foreach slice $slices {
      puts $order "$chain [$slice getName]"
    }
    set last_slice [lindex $slices end]
    set slice_output [[$last_slice findITerm scan_out\[$chain\]] getNet]
    set latch_net [odb::dbNet_create $block scan_top_lockup_${chain}_net]
    set latch [add_cell $latch_master scan_top_lockup_$chain $slice_output $latch_net \
      [centre [$last_slice findITerm scan_out\[$chain\]]]]
    [$latch findITerm CLK] connect $core_clock
    set net [stitch $flops $latch_net]
  } else {
    set net [stitch $flops [scan_source scan_in\[$chain\]]]
  }
  foreach flop $flops {
    puts $order "$chain [$flop getName]"
  }
  scan_sink scan_out\[$chain\] $net
  puts $report "chain $chain length [llength $flops]"
}

# apb clock chain
if {[llength $apb_flops]} {
  set flops [keep_first_stage_inside [lindex [order_chains $apb_flops 1 west] 0]]
  set net [stitch $flops [scan_source scan_in\[8\]]]
  scan_sink scan_out\[8\] $net
  foreach flop $flops {
    puts $order "8 [$flop getName]"
  }
  puts $report "chain 8 length [llength $flops]"
}
close $report
close $order

# supplies of the cells added here and before
global_connect

puts "scan stitch: [llength $core_flops] core clock flops in 8 chains, [llength $apb_flops] apb clock flops, [llength $slices] slices on the chains"
