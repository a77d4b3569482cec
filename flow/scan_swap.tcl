set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

# scan flops
# scan_replace fails on ASAP7, so each plain flop is rebuilt under its own name
# as the scan flop of the same edge, drive and threshold voltage. Both have only
# QN, so D, CLK and QN move across unchanged.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict set swapped $name $flop
}

# scan inputs
# Until the chains are stitched, each scan input is tied low, one tie cell for
# every 32 flops in name order, so that a tie serves neighbouring bits.
set flops {}
foreach name [lsort -dictionary [dict keys $swapped]] {
  lappend flops [dict get $swapped $name]
}
set group 0
for {set first 0} {$first < [llength $flops]} {incr first 32} {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$group]
  set net [odb::dbNet_create $block scan_in_low_$group]
  [$tie findITerm $tie_pin] connect $net
  foreach flop [lrange $flops $first [expr {$first + 31}]] {
    [$flop findITerm SI] connect $net
  }
  incr group
}

# clock gate test enables
# Every gate's SE is on scan_en in the RTL (vfu_clock_gate), and it stays
# there. A gate with SE elsewhere would leave its registers unclocked while
# shifting, so the swap stops on one.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [[$inst findITerm SE] getNet]
  if {$test_enable ne $scan_enable} {
    set name [expr {$test_enable eq "NULL" ? "no net" : [$test_enable getName]}]
    error "scan swap: clock gate [$inst getName] has its SE on $name, not scan_en"
  }
  incr gates
}

# report
set counts {}
foreach flop $flops {
  dict incr counts [[$flop getMaster] getName]
}
puts "scan swap: [llength $flops] flops, $group scan input ties, $gates clock gates on scan_en"
dict for {master count} $counts {
  puts [format "  %-24s %6d" $master $count]
}
foreach name $kept {
  puts "  kept without scan: $name"
}
