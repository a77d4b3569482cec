# Store head hold, a step of the top's timing ECO (flow/timing_eco.tcl sources
# it from ECO_STEPS after its slew repair and before its hold cells; it uses
# that script's variables and procedures).
#
# st_ready reaches each head register's data pin through the enable gates
# beside it, and the hold paths from the store ring and the staging registers
# join those gates. In r21 and r23 the ECO's hold cells went on such gates,
# where the ECO read 50 to 114 ps of setup, and after routing st_ready missed
# setup by 110 and 113 ps through them. So the head's data pins under the hold
# margin get their delay cells here, each on the first pin back along the
# hold path that st_ready does not reach and that keeps hold_setup_floor of
# setup, a round at a time, at most four. The hold step after this finds the
# head met and leaves it.

proc eco_head_hold {} {
  upvar #0 block block report_lines report_lines hold_margin hold_margin \
    hold_setup_floor hold_setup_floor hold_cell hold_cell

  # every pin that st_ready reaches
  set reached {}
  foreach pin [get_fanout -from [get_ports st_ready] -flat] {
    dict set reached [get_full_name $pin] 1
  }

  set head {}
  foreach inst [$block getInsts] {
    if {[string match {u_store_port/st_data*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend head [$inst findITerm D]
    }
  }

  set cells 0
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    set short 0
    foreach iterm $head {
      set pin [sta::find_pin [pin_name $iterm]]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $hold_margin} continue
      incr short
      set target ""
      foreach step [data_pins_back $pin min] {
        lassign $step candidate candidate_iterm
        if {[get_property $candidate direction] ne "input"} continue
        if {[dict exists $reached [get_full_name $candidate]]} continue
        set spare [get_property $candidate slack_max]
        if {$spare ne "INF" && $spare < $hold_setup_floor} continue
        set target $candidate_iterm
        break
      }
      if {$target eq ""} {
        dict set left [pin_name $iterm] [format "%.1f ps hold" $slack]
        continue
      }
      dict unset left [pin_name $iterm]
      insert_cell $hold_cell eco_head_hold_cell [list $target]
      incr added
    }
    note [format "head hold round %d: %d head data pins under %.0f ps, %d delay cells off st_ready's paths" \
      $round $short $hold_margin $added]
    incr cells $added
    if {!$added} break
  }
  foreach {name why} $left {
    note "head hold: $name left to the hold step, $why, every pin back on its hold path reached by st_ready or short of setup"
  }
  lappend report_lines "head hold: $cells delay cells"
}
eco_head_hold
