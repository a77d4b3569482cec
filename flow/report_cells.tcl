read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells and area by module
# Cells keep their module's instance path, so the first part of the name is the
# top-level instance that holds them.
set groups {}
set areas {}
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
set flops 0
set gates 0
set fast_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set name [$inst getName]
  set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict incr groups $group
  dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $area : $area}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set master_name [$master getName]
  if {[regexp {^(DFF|SDF)} $master_name]} {
    incr flops
  }
  if {[string match ICG* $master_name]} {
    incr gates
  }
  if {[string match *_SL $master_name]} {
    incr fast_vt
  }
}

puts [format "%-24s %8s %12s" module cells area_um2]
foreach group [lsort -dictionary [dict keys $groups]] {
  puts [format "%-24s %8d %12.1f" $group [dict get $groups $group] [dict get $areas $group]]
}
puts [format "%-24s %8d %12.1f" total $cell_count $cell_area]
puts [format "flops %d, clock gates %d, SLVT cells %d (%.1f%%)" \
  $flops $gates $fast_vt [expr {100.0 * $fast_vt / $cell_count}]]
puts [format "macros %d, %.1f um2" $macro_count $macro_area]

# outline
# Core area at the starting utilization, with the die at the given aspect
# (height over width) and a fixed core margin on every side.
if {[info exists ::env(REPORT_UTILIZATION)]} {
  set utilization $::env(REPORT_UTILIZATION)
  set aspect $::env(REPORT_ASPECT)
  set margin $::env(REPORT_MARGIN_UM)
  set core_area [expr {($cell_area + $macro_area) / $utilization}]

  # (w - 2m)(aspect w - 2m) = core area
  set a $aspect
  set b [expr {-2.0 * $margin * (1 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set width [expr {round($width / 0.054) * 0.054}]
  set height [expr {round($aspect * $width / 0.27) * 0.27}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
  puts [format "outline %.3f x %.3f um (aspect %.3f), core %.1f um2, starting utilization %.1f%%" \
    $width $height [expr {$height / $width}] $core [expr {100.0 * ($cell_area + $macro_area) / $core}]]
  puts [format "DIE_AREA = 0 0 %.3f %.3f" $width $height]
  puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$width - $margin}] [expr {$height - $margin}]]
}
