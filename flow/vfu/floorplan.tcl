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

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc instance_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]

# slices
# One row along the south edge, all R0, u_slice0 in the west. The slices'
# pins are on M5, so every slice's origin stays on the 48 nm M5 track pitch,
# which takes the channels from 12 um down to 11.982 um.
set slice_master [[ord::get_db] findMaster vfu_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set channel $::env(SLICE_CHANNEL_UM)
set pitch [snap_down [expr {$slice_width + $channel}] 0.048]
set x $core_left
foreach name [instance_of vfu_slice *] {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}
set strip_bottom [expr {$core_bottom + $slice_height}]
puts [format "slice row %.3f um wide, channels %.3f um, strip from %.3f um" \
  [expr {$x - $pitch + $slice_width - $core_left}] [expr {$pitch - $slice_width}] $strip_bottom]

# generator state memories
# Lanes 0 to 7 (slices 0 and 1) use u_state_lo and lanes 8 to 15 use
# u_state_hi, so each stands above its two slices at the strip's north edge,
# pin edge turned towards the scoreboard in the middle.
set state_master [[ord::get_db] findMaster fakeram7_64x256]
set state_width [um [$state_master getWidth]]
set state_height [um [$state_master getHeight]]
# The memories' pins are on M4, so their rows stay on 2.16 um, where the
# 0.27 um rows and the 48 nm M4 tracks meet.
set state_y [snap_down [expr {$core_top - $state_height - $::env(TOP_PIN_BAND_UM)}] 2.16]
set state_lo [instance_of fakeram7_64x256 *u_state_lo*]
set state_hi [instance_of fakeram7_64x256 *u_state_hi*]
set lo_x [snap [expr {$core_left + $slice_width + $channel / 2 - $state_width / 2}] 0.054]
set hi_x [snap [expr {$core_right - $slice_width - $channel / 2 - $state_width / 2}] 0.054]
place_macro -macro_name $state_lo -location [list $lo_x $state_y] -orientation MY -exact
place_macro -macro_name $state_hi -location [list $hi_x $state_y] -orientation R0 -exact

# operation queue
# West of the middle, pins facing east to the issue head and scoreboard.
set queue_master [[ord::get_db] findMaster fakeram7_128x64]
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]
set queue_x [snap [expr {$centre - $::env(TOP_QUEUE_OFFSET_UM) - $queue_width}] 0.054]
set queue_y [snap_down [expr {$core_top - $queue_height - $::env(TOP_PIN_BAND_UM)}] 2.16]
place_macro -macro_name [instance_of fakeram7_128x64 *] -location [list $queue_x $queue_y] -orientation MY -exact

# monitor keep-out
# The slices carry the hole themselves; the top keeps its own cells and lower
# wires out of the same square, down to the die edge.
set keep_out_x [expr {$::env(MONITOR_FRACTION) * $die_width}]
set size $::env(MONITOR_SIZE_UM)
set keep_out [list [dbu $keep_out_x] [$die yMin] [dbu [expr {$keep_out_x + $size}]] [expr {[$die yMin] + [dbu $size]}]]
odb::dbBlockage_create $block {*}$keep_out
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out
}
puts [format "monitor keep-out at x %.3f um" $keep_out_x]
