# Procedures that the top's clock tree hook (cts_post.tcl) and its global
# route hook (global_route_post.tcl) share.

# clock arrivals
# Each pin's rising arrival at one corner, midway between early and late, as
# the port budgets count it.
proc clock_arrival {pin corner} {
  # reading the property brings the pin's arrivals up to date
  get_property $pin arrival_max_rise
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    utl::error FLW 921 "no clock arrival at [sta::get_full_name $pin] for $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc register_arrivals {corner} {
  set skipped {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        lappend skipped [$master getName]
      }
    }
  }
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set arrivals {}
  foreach pin [sta::all_registers -clock clk -clock_pins] {
    if {[[[$pin instance] cell] name] ni $skipped} {
      lappend arrivals [clock_arrival $pin $corner]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_arrival {iterm} {
  return [clock_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc branch_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer getFirstOutput] connect $output
  return $output
}

