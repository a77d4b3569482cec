source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# cells named like nets
# A cell named like a net is legal Verilog, but Yosys and Verilator refuse the
# netlist. The top's clock delay buffers were named so by insert_buffer.
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "eco: $renamed cells renamed"

# supplies of cells added after the grid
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
set before [unconnected_supply_pins $block]
global_connect
puts "eco: supply pins off their nets, $before before and [unconnected_supply_pins $block] after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
