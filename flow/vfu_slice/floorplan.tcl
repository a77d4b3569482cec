set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]

# register banks
# Two pairs stand below the pins with their pin edges facing a shared channel,
# where the collector slots sit. The outer banks are mirrored so that their
# pins, on the left edge of the macro, face east.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected four register banks, found [llength $banks]"
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

set pin_band $::env(SLICE_PIN_BAND_UM)
set back_gap $::env(SLICE_BANK_BACK_GAP_UM)
set channel [expr {($core_width - 4 * $bank_width - $back_gap) / 2}]
# The banks' pins are small M4 squares, which the router reaches only on an
# M4 track. Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um.
set bank_y [snap [expr {$core_top - $pin_band - $bank_height}] 2.16]

set bank_x [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel + $back_gap}] \
  [expr {$core_right - $bank_width}]]
set bank_orient {MY R0 MY R0}

foreach name $banks x $bank_x orient $bank_orient {
  place_macro -macro_name $name -location [list [snap $x 0.054] $bank_y] -orientation $orient -exact
  puts "bank $name at [snap $x 0.054] $bank_y $orient"
}
puts [format "bank channels %.2f um wide, pin band %.2f um" $channel $pin_band]

# monitor hole
# The top's keep-out has its west side at a fixed share of the top's width,
# inside u_slice1. Every slice carries the hole at that place, so the layout
# stays the same for all four.
set channel_top $::env(SLICE_CHANNEL_UM)
set top_edge $::env(TOP_EDGE_UM)
set hole_size $::env(MONITOR_SIZE_UM)
set top_width [expr {4 * $die_width + 3 * $channel_top + 2 * $top_edge}]
# The top steps its slices on the 48 nm M5 track pitch, which narrows each
# channel below SLICE_CHANNEL_UM; u_slice1's origin follows that step. The
# hole's sides then go outward to the 54 nm placement sites, so that it covers
# the keep-out wherever the step puts it.
set slice_step [expr {floor(($die_width + $channel_top) / 0.048 + 1e-6) * 0.048}]
set slice1_x [expr {$top_edge + $slice_step}]
set hole_x [expr {$::env(MONITOR_FRACTION) * $top_width - $slice1_x}]
set hole_left [expr {floor($hole_x / 0.054) * 0.054}]
set hole_right [expr {ceil(($hole_x + $hole_size) / 0.054) * 0.054}]
set hole [list [dbu $hole_left] 0 [dbu $hole_right] [dbu $hole_size]]
puts [format "monitor hole at x %.3f um, top width %.3f um" $hole_x $top_width]

odb::dbBlockage_create $block {*}$hole
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$hole
}

# rows through the hole are split so that no tap or endcap lands in it
lassign $hole hole_left hole_bottom hole_right hole_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $hole_bottom || [$box yMin] >= $hole_top} continue
  if {[$box xMax] <= $hole_left || [$box xMin] >= $hole_right} continue

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row

  set left_sites [expr {($hole_left - $row_left) / $site_width}]
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_left $row_y $orient HORIZONTAL \
      $left_sites $site_width
  }
  set right_start [expr {$row_left + int(ceil(double($hole_right - $row_left) / $site_width)) * $site_width}]
  set right_sites [expr {($row_right - $right_start) / $site_width}]
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL \
      $right_sites $site_width
  }
}
