proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set slice_odb [setting TARGETS_SLICE_ODB build/vfu_slice/results/asap7/vfu_slice/base/6_final.odb]
set top_odb [setting TARGETS_TOP_ODB build/vfu/results/asap7/vfu/base/6_final.odb]
set failures 0

proc result {name passed text} {
  upvar #0 failures failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

foreach file [list $slice_odb $top_odb] {
  if {![file readable $file]} {
    result inputs 0 "$file is missing"
    exit 1
  }
}
puts "slice $slice_odb"
puts "top   $top_odb"

read_db $top_odb
set top [ord::get_db_block]
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $slice_odb
set slice [[$slice_db getChip] getBlock]

# threshold voltage mix
# Taps, fill and decaps carry no logic and are left out of the count, as are
# macros and the slices themselves.
proc flavours {block} {
  set counts {LVT 0 SLVT 0 RVT 0 SRAM 0}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> suffix]} {
      dict incr counts [dict get {L LVT SL SLVT R RVT SRAM SRAM} $suffix]
    } else {
      lappend unknown [$master getName]
    }
  }
  return [list $counts [lsort -unique $unknown]]
}

proc share {counts} {
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  return [list $cells [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0.0}]]
}

set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "vfu_slice"} {
    incr copies
  }
}
lassign [flavours $slice] slice_counts slice_unknown
lassign [flavours $top] top_counts top_unknown
set unit_counts {}
foreach flavour [dict keys $slice_counts] {
  dict set unit_counts $flavour [expr {$copies * [dict get $slice_counts $flavour] + [dict get $top_counts $flavour]}]
}

foreach {name counts unknown} [list slvt_share_slice $slice_counts $slice_unknown \
    slvt_share_top $top_counts $top_unknown slvt_share_unit $unit_counts [concat $slice_unknown $top_unknown]] {
  lassign [share $counts] cells percent
  set text [format "%.2f%% SLVT of %d cells, at most 25%%: %s" $percent $cells [join $counts " "]]
  if {[llength $unknown]} {
    append text ", and masters of no known flavour: [lrange $unknown 0 4]"
  }
  result $name [expr {$cells > 0 && $percent <= 25.0 && ![llength $unknown]}] $text
}
if {$copies != 4} {
  result slice_copies 0 "$copies instances of vfu_slice in the top, 4 planned"
}

# monitor keep-out over both levels
# The keep-out is placed from the requirement's own figures on the top's die,
# and every slice cell is taken into the top's coordinates, so this holds the
# layout to the monitor whatever the flow settings say.
proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_um {block box} {
  return [list [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set die [box_um $top [$top getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set keep_out_x [expr {$die_x1 + 0.4 * ($die_x2 - $die_x1)}]
set keep_out [list $keep_out_x $die_y1 [expr {$keep_out_x + 20.0}] [expr {$die_y1 + 20.0}]]

set top_cells {}
set slice_cells {}
set unhandled {}
foreach inst [$top getInsts] {
  set box [box_um $top [$inst getBBox]]
  if {![overlap $box $keep_out]} continue
  if {[[$inst getMaster] getName] ne "vfu_slice"} {
    lappend top_cells [$inst getName]
    continue
  }

  # the keep-out in this copy's own coordinates
  lassign $box x1 y1 x2 y2
  lassign $keep_out kx1 ky1 kx2 ky2
  set slice_die [box_um $slice [$slice getDieArea]]
  lassign $slice_die sx1 sy1
  switch [$inst getOrient] {
    R0 { set local [list [expr {$kx1 - $x1}] [expr {$ky1 - $y1}] [expr {$kx2 - $x1}] [expr {$ky2 - $y1}]] }
    MY { set local [list [expr {$x2 - $kx2}] [expr {$ky1 - $y1}] [expr {$x2 - $kx1}] [expr {$ky2 - $y1}]] }
    MX { set local [list [expr {$kx1 - $x1}] [expr {$y2 - $ky2}] [expr {$kx2 - $x1}] [expr {$y2 - $ky1}]] }
    R180 { set local [list [expr {$x2 - $kx2}] [expr {$y2 - $ky2}] [expr {$x2 - $kx1}] [expr {$y2 - $ky1}]] }
    default {
      lappend unhandled "[$inst getName] [$inst getOrient]"
      continue
    }
  }
  lassign $local lx1 ly1 lx2 ly2
  set local [list [expr {$lx1 + $sx1}] [expr {$ly1 + $sy1}] [expr {$lx2 + $sx1}] [expr {$ly2 + $sy1}]]
  foreach cell [$slice getInsts] {
    if {[overlap [box_um $slice [$cell getBBox]] $local]} {
      lappend slice_cells "[$inst getName]/[$cell getName]"
    }
  }
}
result keep_out_both_levels [expr {![llength $top_cells] && ![llength $slice_cells] && ![llength $unhandled]}] \
  [format "%d top cells and %d slice cells in the 20 x 20 um keep-out at x %.3f um %s%s" \
    [llength $top_cells] [llength $slice_cells] $keep_out_x [lrange [concat $top_cells $slice_cells] 0 4] \
    [expr {[llength $unhandled] ? ", orientation not handled: $unhandled" : ""}]]

puts "$failures failed"
exit [expr {$failures > 0}]
