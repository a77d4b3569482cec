# Where the store head's clock stands, stage by stage
# Reads one stage's database of the top (HEAD_STAGE: 4_cts, 5_1_grt, 5_route
# or 6_final, after the ECO) with the parasitics that the flow has there (placement
# estimates after the tree, global-route estimates at global route, extracted
# wires from detailed routing on) and prints the clock arrival at SS of the
# 512 store head registers against the mean of the top's registers, read by
# the tree hooks' procedures (cts_procs.tcl), the figure that the
# port-register skew limit (58.8 ps) bounds. The tree hook
# aims the head TOP_STORE_HEAD_CLOCK_LATE_PS after that mean.
# The line goes to HEAD_CLOCK_REPORT as well.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(HEAD_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
switch -glob $stage {
  4_cts {
    estimate_parasitics -placement
    set parasitics "placement estimates"
  }
  5_1_grt {
    # the guides of the database serve the global-route estimate
    if {[catch {estimate_parasitics -global_routing} message]} {
      utl::error FLW 963 "no global-route estimate on $stage.odb: $message"
    }
    set parasitics "global-route estimates"
  }
  default {
    # written and read back, as the timing ECO does: the extraction alone
    # left the slow corner without wire delays (mean 403.9 ps on r21's routed
    # layout, against 601 to 657 ps on its worst path read from the SPEF)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(HEAD_CLOCK_REPORT)]_$stage.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted wires"
  }
}

# the tree hooks' own readings: each register's clock arrival at SS, midway
# between early and late, and the mean over the registers (clock gates and
# blocks left out), as the hook aims the head against it
source [file join [file dirname [info script]] cts_procs.tcl]
set all [register_arrivals slow]
set head {}
foreach pin [sta::all_registers -clock clk -clock_pins] {
  if {[string match {u_store_port/st_data\[*} [get_full_name $pin]]} {
    lappend head [clock_arrival $pin slow]
  }
}
if {[llength $head] != 512} {
  utl::error FLW 962 "found [llength $head] store head registers, not 512"
}
set registers_mean [mean $all]
set line [format "%s (%s): %d registers, mean %.1f ps at SS; head %+.1f to %+.1f ps from it, mean %+.1f ps" \
  $stage $parasitics [llength $all] $registers_mean \
  [expr {[tcl::mathfunc::min {*}$head] - $registers_mean}] \
  [expr {[tcl::mathfunc::max {*}$head] - $registers_mean}] \
  [expr {[mean $head] - $registers_mean}]]
puts "head clock: $line"
set report [open $::env(HEAD_CLOCK_REPORT) a]
puts $report $line
close $report
