# Detailed routing of an ECO on a routed database, shared by the timing ECO
# (flow/timing_eco.tcl) and the partition's saturation ECO
# (flow/vfu_slice/sat_eco.tcl). The caller has run global_route
# -end_incremental and taken away the wires of the nets to route.
#
# eco_route DRC_REPORT ?PASSES? routes, and returns its report lines. PASSES,
# if given, caps each route at that many of the router's passes, so that a
# route stuck on kept wires reaches the rip-up below sooner. A net on whose
# pin the router stops with DRT-1231 (no access point) loses its wires too,
# and the route runs again, at most three times. The router does not rip up
# the wires that the caller kept, so a marker against them stays through
# every pass (r18's top: 494 markers after 60 passes): each net that the
# report names at a marker left then loses its wires, and the route runs
# again, at most three times. Any marker left after that, any signal net
# without a global route or without wires afterwards, stops the script.

# a net that the router routes: a signal net with two pins or more
proc eco_is_signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}
    && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

proc eco_signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_is_signal_net $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# takes the wires away from the signal nets among NETS, and returns the names
# of those that had wires
proc eco_destroy_wires {nets} {
  set destroyed {}
  foreach net $nets {
    if {![eco_is_signal_net $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend destroyed [$net getName]
    }
  }
  return $destroyed
}

# the nets of the pins that the router's DRT-1231 messages name
proc eco_stopped_nets {messages} {
  set block [ord::get_db_block]
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# the signal nets that the router's marker report names (srcs: net:NAME)
proc eco_marked_nets {drc_report} {
  set block [ord::get_db_block]
  set in [open $drc_report]
  set text [read $in]
  close $in
  set nets {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 944 "the marker report names net [string range $source 4 end], which the database lacks"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc eco_route {drc_report {passes {}}} {
  set options [list -output_drc $drc_report -verbose 1]
  if {$passes ne {}} {
    lappend options -droute_end_iter $passes
  }
  set lines {}
  set unguided {}
  set unrouted 0
  foreach net [eco_signal_nets] {
    if {![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 941 "[llength $unguided] nets without global route: [join [lrange $unguided 0 9] {, }]"
  }
  lappend lines "route: $unrouted nets to route"

  # The error that the router raises names only the message, so its log
  # lines are kept to find the pins.
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    set stopped [eco_stopped_nets $messages]
    if {$message ne "DRT-1231" || ![llength $stopped] || [incr attempts] > 3} {
      error $message
    }
    foreach net $stopped {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      set line "route: [$net getName] lost its wires after DRT-1231"
      puts "eco: $line"
      lappend lines $line
    }
  }
  set markers [drt::detailed_route_num_drvs]
  set rounds 0
  while {$markers > 0 && [incr rounds] <= 3} {
    set marked [eco_marked_nets $drc_report]
    if {![llength $marked]} break
    foreach net $marked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set line "route: $markers markers left, [llength $marked] nets named at them lose their wires (round $rounds)"
    puts "eco: $line"
    lappend lines $line
    detailed_route {*}$options
    set markers [drt::detailed_route_num_drvs]
  }
  if {$markers > 0} {
    utl::error FLW 942 "the ECO's routing left $markers markers"
  }

  set open {}
  foreach net [eco_signal_nets] {
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    utl::error FLW 943 "[llength $open] nets without wires after the ECO: [join [lrange $open 0 9] {, }]"
  }
  return $lines
}
