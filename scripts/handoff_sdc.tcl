source [file dirname [info script]]/kit_libraries.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: $name is not set"
    exit 2
  }
  return $::env($name)
}

set level [setting HANDOFF_LEVEL]
set mode [setting SIGNOFF_MODE]
set netlist [setting HANDOFF_NETLIST]
set parasitics [setting HANDOFF_PARASITICS]
set out [setting HANDOFF_SDC]
if {$level ni {vfu vfu_slice}} {
  puts "handoff_sdc: HANDOFF_LEVEL must be vfu or vfu_slice, not $level"
  exit 2
}
if {$mode ni {func shift}} {
  puts "handoff_sdc: SIGNOFF_MODE must be func or shift, not $mode"
  exit 2
}
set sdc constraints/$level.sdc
set corners {slow SS typical TT fast FF}

# inputs
set inputs [list $netlist $sdc {*}[memory_libraries]]
dict for {corner kit_corner} $corners {
  lappend inputs $parasitics/$kit_corner.spef
}
if {$level eq "vfu"} {
  set slice_views [setting HANDOFF_SLICE_VIEWS]
  foreach corner [dict keys $corners] {
    lappend inputs $slice_views/vfu_slice_$corner.lib
  }
}
set missing [lmap file $inputs {expr {[file readable $file] ? [continue] : $file}}]
if {[llength $missing]} {
  puts "handoff_sdc: missing $missing"
  exit 1
}

# libraries
# Every corner is loaded, so that the reference pin that the port budgets take
# is the register nearest the mean clock arrival at all three.
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  if {[catch {kit_libraries $kit_corner} libraries]} {
    puts "handoff_sdc: $libraries"
    exit 1
  }
  lappend libraries {*}[memory_libraries]
  if {$level eq "vfu"} {
    lappend libraries $slice_views/vfu_slice_$corner.lib
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}

# netlist and parasitics
read_verilog $netlist
if {![link_design $level]} {
  puts "handoff_sdc: $level did not link"
  exit 1
}
dict for {corner kit_corner} $corners {
  read_spef -corner $corner $parasitics/$kit_corner.spef
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc
file mkdir [file dirname $out]
write_sdc -no_timestamp $out
puts "handoff_sdc: $level $mode constraints in $out"
