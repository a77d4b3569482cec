proc library_dir {} {
  set flow [expr {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne "" ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  return $flow/platforms/asap7/lib/NLDM
}

proc kit_libraries {kit_corner} {
  set lib_dir [library_dir]
  set libraries {}
  foreach flavour {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${flavour}_${kit_corner}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "$family $flavour $kit_corner: [llength $found] files in $lib_dir"
      }
      lappend libraries [lindex $found 0]
    }
  }
  return $libraries
}

# the memories have a single typical view, which serves every corner
proc memory_libraries {} {
  return [lmap memory {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {string cat [library_dir]/$memory.lib}]
}
