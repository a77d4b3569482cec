# Early hold cells, a step of the top's timing ECO (flow/timing_eco.tcl
# sources it from ECO_STEPS after its slew repair and before its hold cells;
# it uses that script's variables and procedures). Two passes, each a round
# at a time, each cell on the first pin back along the pin's hold path that
# is not excluded and that keeps hold_setup_floor of setup:
#
# - The store head. st_ready reaches each head register's data pin through
#   the enable gates beside it, and the hold paths from the store ring and
#   the staging registers join those gates. In r21 and r23 the ECO's hold
#   cells went on such gates, where the ECO read 50 to 114 ps of setup, and
#   after routing st_ready missed setup by 110 and 113 ps through them. So
#   the head's data pins under the hold margin get their delay cells here,
#   on pins that st_ready does not reach, at most four rounds.
# - Deep misses. The hold step after this puts one delay cell a round on
#   each pin under the margin, at most four rounds, and a cell gives about
#   10 ps at FF: in r25 it left u_load_port/first_q[386] and second_q[386],
#   which the setup recovery had left at -37.6 and about -47 ps at FF, at
#   -3.8 and -11.6 ps after its last round. So every register data pin more
#   than ECO_DEEP_HOLD_PS (25 ps) under the margin gets cells here until it
#   is within that of the margin, at most eight rounds; the hold step then
#   has its four rounds for the rest.

# Rounds of delay cells on the data pins PINS (odb terminals) while their hold
# slack is under FLOOR, at most ROUNDS; a cell never goes on a pin whose STA
# name is a key of EXCLUDED. Returns the cell count; LABEL names the pass in
# the report.
proc early_hold_rounds {label pins floor rounds excluded} {
  upvar #0 hold_setup_floor hold_setup_floor hold_cell hold_cell
  set cells 0
  set left {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    set short 0
    foreach iterm $pins {
      set pin [sta::find_pin [pin_name $iterm]]
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF" || $slack >= $floor} continue
      incr short
      set target ""
      foreach step [data_pins_back $pin min] {
        lassign $step candidate candidate_iterm
        if {[get_property $candidate direction] ne "input"} continue
        if {[dict exists $excluded [get_full_name $candidate]]} continue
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
      insert_cell $hold_cell eco_${label}_hold_cell [list $target]
      incr added
    }
    note [format "%s hold round %d: %d data pins under %.0f ps, %d delay cells" $label $round $short $floor $added]
    incr cells $added
    if {!$added} break
  }
  foreach {name why} $left {
    note "$label hold: $name left to the hold step, $why, every pin back on its hold path excluded or short of setup"
  }
  lappend ::report_lines "$label hold: $cells delay cells"
  return $cells
}

proc eco_early_hold {} {
  upvar #0 block block hold_margin hold_margin

  # the head's data pins, off every pin that st_ready reaches
  set reached {}
  foreach pin [get_fanout -from [get_ports st_ready] -flat] {
    dict set reached [get_full_name $pin] 1
  }
  set head {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match {u_store_port/st_data*} [$inst getName]]} {
      lappend head [$inst findITerm D]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend registers $iterm
      }
    }
  }
  early_hold_rounds head $head $hold_margin 4 $reached

  # the deep misses anywhere
  early_hold_rounds deep $registers [expr {$hold_margin - [knob ECO_DEEP_HOLD_PS 25.0]}] 8 {}
}
eco_early_hold
