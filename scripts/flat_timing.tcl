source [file dirname [info script]]/kit_libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  puts "FLAT_CORNER must be slow or fast, not $corner"
  exit 2
}
set kit_corner [dict get {slow SS fast FF} $corner]
# func, or shift for the scan paths, which func mode sets false below
set mode [setting FLAT_MODE func]
if {$mode ni {func shift}} {
  puts "FLAT_MODE must be func or shift, not $mode"
  exit 2
}
set tag [expr {$mode eq "func" ? $corner : "shift_$corner"}]
set top_out [setting FLAT_TOP_OUT build/signoff/vfu]
set slice_out [setting FLAT_SLICE_OUT build/signoff/vfu_slice]
set top_netlist [setting FLAT_TOP_NETLIST $top_out/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $slice_out/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_out/parasitics/$kit_corner.spef]
set slice_spef [setting FLAT_SLICE_SPEF $slice_out/parasitics/$kit_corner.spef]
set out [setting FLAT_OUT build/targets/flat]
# the top's constraints as handed off, which flat_timing.sh writes first
set sdc [setting FLAT_SDC $out/vfu_$mode.sdc]
set unannotated_limit [setting FLAT_UNANNOTATED_MAX 10]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

set failures 0
set lines {}
proc result {name passed text} {
  upvar #0 failures failures lines lines
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  lappend lines $line
  puts $line
}

proc finish {} {
  upvar #0 failures failures lines lines out out tag tag
  lappend lines "$failures failed"
  puts "$failures failed"
  set handle [open $out/summary_$tag.txt w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {$failures > 0}]
}

proc ps {seconds} {
  return [format "%+.1f ps" [sta::time_sta_ui $seconds]]
}

lappend lines "flat timing of vfu at $corner ($kit_corner), mode $mode"
foreach {label file} [list "top netlist" $top_netlist "slice netlist" $slice_netlist \
    "top parasitics" $top_spef "slice parasitics" $slice_spef constraints $sdc] {
  lappend lines [format "     %-22s %s" $label $file]
}

# inputs
set missing {}
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result inputs [expr {![llength $missing]}] \
  "[expr {5 - [llength $missing]}] of 5 files found[expr {[llength $missing] ? ", missing $missing" : ""}]"
if {[llength $missing]} {
  finish
}

# libraries
if {[catch {kit_libraries $kit_corner} libraries]} {
  result libraries 0 $libraries
  finish
}
set libraries [concat $libraries [memory_libraries]]
foreach library $libraries {
  read_liberty $library
}

# netlists
read_verilog $top_netlist
read_verilog $slice_netlist
if {![link_design vfu]} {
  result link 0 "vfu did not link"
  finish
}
set flat [lmap slice $slices {expr {[get_property [get_cells $slice] ref_name] eq "vfu_slice" &&
  [get_property [get_cells $slice] is_hierarchical]}}]
result slices_flat [expr {[lsearch $flat 0] < 0}] "$slices read from the slice's netlist: $flat"

# cells without a view
# Taps and fill have no Liberty view and no signal pin, so they are counted
# apart. Any other cell without a view fails.
set physical 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[get_property $instance liberty_cell] ne "NULL"} continue
  set connected 0
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      set connected 1
    }
  }
  if {$connected} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    incr physical
  }
}
result cells [expr {![llength $unlinked]}] \
  "[llength $unlinked] connected cells without a Liberty view [lrange $unlinked 0 4], and $physical physical cells without pins"

# parasitics
# Both levels' halves of each boundary net are joined into one network, read
# last, because OpenSTA keeps only one network per net.
set boundary_spef $out/boundary_$tag.spef
if {[catch {exec python3 [file dirname [info script]]/boundary_spef.py --top $top_spef --block $slice_spef \
    --instances {*}$slices --out $boundary_spef} message]} {
  result boundary_parasitics 0 $message
  finish
}
puts $message
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
read_spef $top_spef
read_spef $boundary_spef

# constraints
# The hand-off constraints name each port delay's reference register, so the
# slices' registers, read here flat, don't move it.
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Scan-in pins in func mode
# The constraints hold scan_en at 0 in func mode, and a scan flop (SDFHx*)
# then takes D: its SI pin decides nothing, and a path that ends there is a
# shift path, which sign-off times in shift mode at the shift period, as
# does this script with FLAT_MODE=shift. Such
# endpoints are set false here only where the case analysis holds the flop's
# SE pin at 0; an SI pin whose flop's SE is not held at 0 fails the row. In
# r09 with r11, a lockup latch between slices reached u_slice3's first scan
# flop's SI half a func cycle later and read -45.2 ps.
if {$mode eq "func"} {
  set si_pins [get_pins -hierarchical */SI]
  set si_unheld {}
  foreach pin $si_pins {
    set se ""
    set pins [[$pin instance] pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[get_property $other lib_pin_name] eq "SE"} {
        set se $other
      }
    }
    $pins finish
    if {$se eq "" || [sta::pin_sim_logic_value $se] ne "0"} {
      lappend si_unheld [get_full_name $pin]
    }
  }
  result scan_in_held [expr {[llength $si_pins] > 0 && ![llength $si_unheld]}] \
    "[llength $si_pins] scan flops' SI pins, [llength $si_unheld] of them on a flop whose SE is not held at 0 {[lrange $si_unheld 0 4]}"
  if {![llength $si_unheld]} {
    set_false_path -to $si_pins
  }
}

# The banks inside the slices have a typical view only, and the top's
# constraints derate only the top's own memories.
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# The constraints set port loads, which OpenSTA applies to annotated nets
# only when they are read again.
read_spef $top_spef
read_spef $boundary_spef

# annotation
proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      return 1
    }
    set driver [sta::get_port_pin $port]
  }
  set pins [$driver connected_pin_iterator]
  set loaded 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {unannotated 0 partial 0 dangling 0}
set examples {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$section eq ""} {
    result annotation 0 "can't read the line '$line'"
    finish
  } elseif {$section eq "unannotated" && ![has_load [string trim $line]]} {
    dict incr counts dangling
  } else {
    dict incr counts $section
    lappend examples [string trim $line]
  }
}
set bad [expr {[dict get $counts unannotated] + [dict get $counts partial]}]
result annotation [expr {$bad <= $unannotated_limit}] \
  "[dict get $counts unannotated] loaded drivers unannotated and [dict get $counts partial] partly, at most\
 $unannotated_limit together {[lrange $examples 0 4]}; [dict get $counts dangling] drivers without loads"

# worst paths
set report_file $out/paths_$tag.txt
close [open $report_file w]

proc worst {name delay args} {
  upvar #0 report_file report_file
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    result $name 0 "no path found"
    return
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[$other slack] < [$end slack]} {
      set end $other
    }
  }
  set slack [$end slack]
  result $name [expr {$slack >= 0}] "[ps $slack] from [get_full_name [get_property $end startpoint]]\
 to [get_full_name [get_property $end endpoint]]"
  set handle [open $report_file a]
  puts $handle "$name\n"
  close $handle
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 {*}$args >> $report_file
}

set inputs {}
set outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] eq "$slice/clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

if {$corner eq "slow"} {
  worst setup max
  worst setup_into_slices max -through $inputs
  worst setup_out_of_slices max -through $outputs
}
worst hold min
worst hold_into_slices min -through $inputs
worst hold_out_of_slices min -through $outputs

# clock arrival at the registers
# Latency is taken midway between the early and the late arrival, which
# takes the variation derates out again.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return ""
  }
  return [expr {[sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]}]
}

sta::find_requireds
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  set name [get_full_name $pin]
  set level top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set level $slice
    }
  }
  set time [latency $pin]
  if {$time eq ""} {
    lappend unclocked $name
  } else {
    dict lappend arrivals $level $time
  }
}
set absent [lmap level [concat top $slices] {expr {[dict exists $arrivals $level] ? [continue] : $level}}]
result clock_reach [expr {![llength $unclocked] && ![llength $absent]}] \
  "[llength $unclocked] registers of clk without a propagated arrival {[lrange $unclocked 0 4]},\
 levels with no register on clk: {$absent}"

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%9d %8.1f %8.1f %8.1f %8.1f" [llength $values] $low $high [expr {$high - $low}] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# slice clock roots
# The top's latency to a slice is the arrival at the first cells inside it on
# the clk net; the slice's own insertion is the rest.
set roots {}
foreach slice $slices {
  set pins [[get_pins $slice/clk] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string match $slice/* [get_full_name $pin]]} {
      set time [latency $pin]
      if {$time ne ""} {
        dict lappend roots $slice $time
      }
    }
  }
  $pins finish
}

set table {}
lappend table "latency of clk at rising-edge registers in ps, midway between early and late"
lappend table [format "     %-24s %9s %8s %8s %8s %8s" registers count min max spread mean]
set everything {}
foreach level [concat top $slices] {
  if {![dict exists $arrivals $level]} continue
  set values [dict get $arrivals $level]
  set everything [concat $everything $values]
  lappend table [format "     %-24s %s" $level [spread $values]]
}
if {[llength $everything]} {
  lappend table [format "     %-24s %s" "all levels" [spread $everything]]
}
foreach slice $slices {
  if {![dict exists $roots $slice] || ![dict exists $arrivals $slice]} {
    result clock_root_$slice 0 "no clock arrival at the cells behind $slice/clk"
    continue
  }
  set root [tcl::mathfunc::max {*}[dict get $roots $slice]]
  set inside [lmap value [dict get $arrivals $slice] {expr {$value - $root}}]
  lappend table [format "     %-24s %s" "$slice past its pin" [spread $inside]]
  lappend table [format "     %-24s %9s %8.1f" "$slice/clk from the top" "" $root]
}
foreach line $table {
  lappend lines $line
  puts $line
}

finish
