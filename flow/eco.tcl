source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# names
# Cells and nets that the scan stitch named after a port bit carry brackets,
# which the parasitics files read as bus bits, so those nets lost their
# parasitics at sign-off. Renaming changes no geometry.
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {\[} [$inst getName]] && [regexp {_scan_buffer$} [$inst getName]]} {
    $inst rename [string map {[ _ ] {} _scan_buffer _buffer} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {\[} [$net getName]] && [regexp {\]_scan$} [$net getName]]} {
    $net rename [string map {[ _ ] {}} [$net getName]]
    incr renamed
  }
}

# A cell named like a net is legal Verilog, but Yosys and Verilator refuse the
# netlist. The top's clock delay buffers were named so by insert_buffer.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "eco: $renamed scan buffers, nets and cells renamed"

# supplies
# Cells added after the grid (spare cells, scan buffers) sit on the rails but
# their supply pins were not on the supply nets.
proc unconnected_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
# global_connect leaves dont-touch cells (the spare gates) alone, so their
# flag is lifted around it.
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
set before [unconnected_supply_pins $block]
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
puts "eco: supply pins off their nets, $before before and [unconnected_supply_pins $block] after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
