# Setup recovery, a step of the top's timing ECO (flow/timing_eco.tcl sources
# it from ECO_STEPS after its slew repair and before its hold cells; it uses
# that script's variables and procedures).
#
# Hold buffers that stand on the worst path into an endpoint under
# ECO_SETUP_RECOVERY_PS of setup at SS (by default the setup margin) come
# out: the flow's own (hold<N>, from its repair after the tree and at global
# route), earlier ECO cells and any other HB cell. The
# hold step after this then meets hold again where the path has setup to
# spare, reading hold and setup afresh at each cell it puts in. In r21 the
# store head's data pins carried such buffers for hold from the store ring,
# whose gated clock launches it about 80 ps before the head at FF, and they
# stood on the st_ready paths too, which missed setup by 110 ps.

# the step, in a procedure of its own so that its names stay its own
proc eco_setup_recovery {} {
  upvar #0 block block report_lines report_lines routed_pins routed_pins setup_margin setup_margin
  set margin [knob ECO_SETUP_RECOVERY_PS $setup_margin]
  set removed {}
  set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [db_iterm $pin]
      if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[regexp {(^|/)(hold[0-9]+|eco_hold_cell_[0-9]+)$} $name] || [string match HB* [[$inst getMaster] getName]]} {
        dict set removed $name 1
      }
    }
  }
  # remove_buffers with no instance found removes every buffer, so the names
  # go in one by one and the count is checked after. Under the incremental
  # global route it stopped on r23's top with GRT-0703 (no segment connects
  # to the pin position), so the global route is brought up to date first and
  # taken up again after.
  set count [llength [$block getInsts]]
  if {[dict size $removed]} {
    global_route -end_incremental
    remove_buffers {*}[dict keys $removed]
    global_route -start_incremental
  }
  set gone 0
  foreach name [dict keys $removed] {
    if {[$block findInst $name] eq "NULL"} {
      incr gone
    }
  }
  if {$count - [llength [$block getInsts]] != $gone} {
    utl::error FLW 962 "setup recovery: [expr {$count - [llength [$block getInsts]]}] cells went, $gone of them named"
  }
  note [format "setup recovery: %d endpoints under %.0f ps, %d hold buffers on their worst paths, %d removed" \
    [llength $ends] $margin [dict size $removed] $gone]
  # the nets that the removal joined lose their routed parasitics
  if {[dict size $routed_pins]} {
    set dropped [reannotate]
    lappend report_lines "setup recovery: $dropped changed nets timed on placement parasitics"
  }
  summary "after the setup recovery"
}
eco_setup_recovery
