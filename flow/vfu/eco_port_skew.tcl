# Port-register skew, a step of the top's timing ECO (flow/timing_eco.tcl
# sources it from ECO_STEPS after its slew repair and before its hold cells;
# it uses that script's variables and procedures).
#
# The specification holds every register on a port path within 5% of the
# period (58.8 ps) of those registers' mean clock arrival, at every corner.
# A register of the clk domain on a port path whose arrival at SS stands more
# than ECO_PORT_SKEW_PS (57 ps) from that mean, as routed, has its clock pin
# moved to the ungated leaf net whose register pins within
# ECO_PORT_SKEW_RADIUS_UM (15 um) of it arrive nearest the mean, if that is
# nearer than it is now; a buffer left driving nothing goes. In r21,
# u_load_port/second_q[386] stood 126.5 ps after the mean at SS, alone on the
# net of the tree hook's buffer for registers far out on their clock nets
# (flow/vfu/cts_post.tcl). The leaf nets that change are then timed on
# placement parasitics (reannotate), so that the hold step reads the moved
# register on its new leaf's wires.
# Port paths here start at the data input ports and end at the output ports;
# clock, reset and scan ports are left out.

source $::env(FLOW_DIR)/clock_macros.tcl
source $::env(FLOW_DIR)/vfu/cts_procs.tcl

# The store head stands up to about 57 ps after the mean on purpose, and the
# load port's first registers about 49 ps before it (r23's routed top), so
# only the registers beyond that move.
set port_skew_limit [knob ECO_PORT_SKEW_PS 57.0]
set port_skew_radius [knob ECO_PORT_SKEW_RADIUS_UM 15.0]
set port_skew_skipped {clk pclk rst_n presetn}

proc port_skew_ports {direction} {
  set ports {}
  foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
    set name [get_full_name $port]
    if {$name in $::port_skew_skipped || [string match scan_* $name]} continue
    lappend ports $port
  }
  return $ports
}

# the step, in a procedure of its own so that its names stay its own
proc eco_port_skew {} {
  upvar #0 block block report_lines report_lines routed_pins routed_pins \
    port_skew_limit port_skew_limit port_skew_radius port_skew_radius
  # the clk domain's registers (no clock gates, no blocks) on port paths, by
  # instance name
  set clk_registers {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    dict set clk_registers [$inst getName] $inst
  }
  set port_registers {}
  foreach cell [concat \
      [get_fanout -from [port_skew_ports in] -flat -endpoints_only -only_cells] \
      [get_fanin -to [port_skew_ports out] -flat -startpoints_only -only_cells]] {
    # a port belongs to the top instance, which has no odb instance
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL" || $inst eq ""} continue
    set name [$inst getName]
    if {[dict exists $clk_registers $name]} {
      dict set port_registers $name $inst
    }
  }
  if {![dict size $port_registers]} {
    utl::error FLW 961 "port skew: no register of the clk domain found on a port path"
  }

  set arrivals {}
  dict for {name inst} $port_registers {
    dict set arrivals $name [pin_arrival [$inst findITerm CLK]]
  }
  set port_mean [mean [dict values $arrivals]]
  set far {}
  dict for {name arrival} $arrivals {
    if {abs($arrival - $port_mean) > $port_skew_limit} {
      lappend far $name
    }
  }
  note [format "port skew: %d registers of clk on port paths, mean %.1f ps at SS, %d more than %.0f ps from it" \
    [dict size $port_registers] $port_mean [llength $far] $port_skew_limit]

  set port_moves 0
  if {[llength $far]} {
    # every register clock pin on the ungated tree's leaf nets, by location
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {$port_skew_radius * $dbu}]
    set sinks {}
    foreach net [root_tree_nets clk leaf] {
      foreach iterm [input_pins $net] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        lappend sinks [list $iterm $net {*}[centre_of $iterm]]
      }
    }
    foreach name $far {
      set inst [dict get $port_registers $name]
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      lassign [centre_of $clock_pin] pin_x pin_y
      set before [expr {[dict get $arrivals $name] - $port_mean}]
      # the register pins of each other leaf net within the radius, and their
      # arrivals as routed: a pin joined there arrives about as they do
      set near {}
      foreach sink $sinks {
        lassign $sink iterm net x y
        if {$net eq $old_net || abs($x - $pin_x) + abs($y - $pin_y) > $radius} continue
        dict lappend near [$net getName] [pin_arrival $iterm]
      }
      set best ""
      dict for {net_name times} $near {
        set offset [expr {[mean $times] - $port_mean}]
        if {$best eq "" || abs($offset) < abs($best_offset)} {
          set best $net_name
          set best_offset $offset
        }
      }
      if {$best eq "" || abs($best_offset) >= abs($before) || abs($best_offset) > $port_skew_limit} {
        note [format "port skew: %s/CLK left on %s at %+.1f ps: %s" $name [$old_net getName] $before \
          [expr {$best eq "" ? "no other leaf within the radius" : [format "the best leaf near it, %s, at %+.1f ps" $best $best_offset]}]]
        continue
      }
      $clock_pin disconnect
      $clock_pin connect [$block findNet $best]
      incr port_moves
      note [format "port skew: %s/CLK from %s (%+.1f ps) to %s, whose %d register pins within %.0f um arrive at %+.1f ps" \
        $name [$old_net getName] $before $best [llength [dict get $near $best]] $port_skew_radius $best_offset]
      # a buffer that now drives nothing goes, with its net
      set driver [$old_net getFirstOutput]
      if {![llength [input_pins $old_net]] && ![llength [$old_net getBTerms]] && $driver ne "NULL"} {
        set buffer [$driver getInst]
        note "port skew: [$buffer getName] drives nothing now and goes"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
      }
    }
    # the nets whose pins changed lose their routed parasitics
    if {[dict size $routed_pins]} {
      reannotate
    }
  }
  lappend report_lines "port skew: $port_moves clock pins moved"
}
eco_port_skew
