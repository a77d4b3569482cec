set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spares for the E5M2 saturation change sit beside each lane's rounding and
# pack logic. Gates are dont_touch so that repair leaves them alone; flops stay
# free, because the tree builder stops on a dont_touch sink.
# The kit has no two-input mux, so AO22 with an inverter stands in for one.
set spare_gates {
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  INVx1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 3
  XOR2x1_ASAP7_75t_L 2
}
set spare_flops {SDFHx1_ASAP7_75t_L 4}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_pin L
set clock [[$block findBTerm clk] getNet]
set untouchable {}

foreach lane {0 1 2 3} {
  # centre of the lane's rounding and pack cells
  set count 0
  set x 0
  set y 0
  foreach inst [$block getInsts] {
    if {![string match u_lane$lane/*pack* [$inst getName]]} continue
    lassign [$inst getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 911 "no rounding or pack cells found in u_lane$lane"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]

  set tie [odb::dbInst_create $block $tie_master spare_lane${lane}_tie]
  set tie_net [odb::dbNet_create $block spare_lane${lane}_low]
  [$tie findITerm $tie_pin] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend untouchable $tie

  # spare gates, every input tied low
  set index 0
  foreach {master_name copies} $spare_gates {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set gate [odb::dbInst_create $block $master spare_lane${lane}_gate$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          [$gate findITerm [$mterm getName]] connect $tie_net
        }
      }
      $gate setLocation [expr {$x + ($index % 6) * 2 * $dbu}] [expr {$y + ($index / 6) * $dbu}]
      $gate setPlacementStatus PLACED
      lappend untouchable $gate
      incr index
    }
  }

  # spare flops on the lane's clock, data and scan inputs tied low
  lassign $spare_flops master_name copies
  set master [$db findMaster $master_name]
  for {set copy 0} {$copy < $copies} {incr copy} {
    set flop [odb::dbInst_create $block $master spare_lane${lane}_flop$copy]
    foreach pin {D SE SI} {
      [$flop findITerm $pin] connect $tie_net
    }
    [$flop findITerm CLK] connect $clock
    $flop setLocation [expr {$x + $copy * 2 * $dbu}] [expr {$y - $dbu}]
    $flop setPlacementStatus PLACED
  }
  puts "spare cells for u_lane$lane: $index gates and $copies flops near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

# Supplies are joined before the gates become dont-touch, because
# global_connect leaves dont-touch cells alone.
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
