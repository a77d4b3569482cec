source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {($die_left + $die_right) / 2}]

set slice_master [[ord::get_db] findMaster vfu_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set strip_bottom [expr {$core_bottom + [$slice_master getHeight] / double($dbu)}]
set channel $::env(SLICE_CHANNEL_UM)

# north: issue and load return
# Load data for slice s (elements 4s to 4s+3) enters right above the slice.
# Issue and the load handshake take a middle segment over the channel between
# u_slice1 and u_slice2, next to the queue and the scoreboard.
set middle_half [expr {$::env(TOP_MIDDLE_PINS_UM) / 2}]
foreach slice {0 1 2 3} {
  set left [expr {$core_left + $slice * ($slice_width + $channel)}]
  set right [expr {$left + $slice_width}]
  if {$slice == 1} {
    set right [expr {$centre - $middle_half}]
  }
  if {$slice == 2} {
    set left [expr {$centre + $middle_half}]
  }
  spread_pins [bus_bits ld_data [expr {128 * $slice}] [expr {128 * $slice + 127}]] north $left $right
}
set handshakes [concat ld_valid ld_ready iss_valid iss_ready [bus_bits iss_op 0 63]]
spread_pins $handshakes north [expr {$centre - $middle_half}] [expr {$centre + $middle_half}]

# east: store data
# Store data rises out of the slices into the strip and leaves east, so its
# pins cover the strip's height, the handshake at the top.
spread_pins [concat [bus_bits st_data 0 511] st_valid st_ready] east $strip_bottom $core_top

# west: clock, resets, apb and scan
# The clock enters at the middle of the strip's height, which its tree runs
# along; apb sits above it with pclk, scan below it with the core reset.
set clock_y [expr {($strip_bottom + $core_top) / 2}]
set apb [concat pclk presetn apb_sel apb_enable apb_write [bus_bits apb_addr 0 11] \
  [bus_bits apb_wdata 0 31] [bus_bits apb_rdata 0 31] apb_ready apb_slverr]
set scan [concat rst_n scan_en scan_mode [bus_bits scan_in 0 8] [bus_bits scan_out 0 8]]
spread_pins [lreverse $scan] west $strip_bottom [expr {$clock_y - 0.5}]
spread_pins clk west [expr {$clock_y - 0.5}] [expr {$clock_y + 0.5}]
spread_pins $apb west [expr {$clock_y + 0.5}] $core_top
