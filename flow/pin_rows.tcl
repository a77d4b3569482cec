# Pins spread evenly over a stretch of one die edge, on the routing tracks of
# that edge's layer: M5 on north and south, M4 on east and west.
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set layer M5
    set pitch 0.048
    set offset 0.012
    set fixed [expr {$edge eq "north" ? [$die yMax] / double($dbu) - 0.096 : [$die yMin] / double($dbu) + 0.096}]
    set size {0.024 0.192}
  } else {
    set layer M4
    set pitch 0.048
    set offset 0.012
    set fixed [expr {$edge eq "east" ? [$die xMax] / double($dbu) - 0.096 : [$die xMin] / double($dbu) + 0.096}]
    set size {0.192 0.024}
  }

  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    if {$edge in {north south}} {
      set location [list $along $fixed]
    } else {
      set location [list $fixed $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus_bits {bus from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  return $bits
}

proc ports_matching {pattern} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$port getName]]} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}
