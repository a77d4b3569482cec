# Port buffers, a step of the top's timing ECO (flow/timing_eco.tcl sources
# it from ECO_STEPS after its slew repair and before its hold cells; it uses
# that script's variables and procedures).
#
# An input port's net keeps one load, its port buffer (input<N>, from the
# flow's buffer_ports), and every other load on it moves to that buffer's
# output. Sign-off's electrical check wants a buffer on every digital port:
# in r33 the flow's hold repair at global route had left six scan-enable
# pins of u_apb and a hold buffer on scan_en's port net beside input702. The
# loads then see the port buffer's delay as well, which the hold and setup
# steps after this one read. The ECO's routing gives the two nets their new
# wires.

source $::env(FLOW_DIR)/vfu/cts_procs.tcl

# the step, in a procedure of its own so that its names stay its own
proc eco_port_buffers {} {
  upvar #0 block block report_lines report_lines routed_pins routed_pins
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [input_pins $net]
    if {[llength $loads] < 2} continue
    set buffers {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^input[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    }
    if {[llength $buffers] != 1} {
      note "port buffers: [$bterm getName] drives [llength $loads] loads and [llength $buffers] port buffers: left"
      continue
    }
    set buffer [lindex $buffers 0]
    set output [[$buffer getFirstOutput] getNet]
    set others {}
    foreach iterm $loads {
      if {[$iterm getInst] eq $buffer} continue
      $iterm disconnect
      $iterm connect $output
      lappend others [pin_name $iterm]
    }
    incr moved [llength $others]
    note "port buffers: [$bterm getName]: [llength $others] loads moved behind [$buffer getName] ([join $others {, }])"
  }
  lappend report_lines "port buffers: $moved loads moved"
  # the two nets of each port lose their routed parasitics
  if {$moved && [dict size $routed_pins]} {
    set dropped [reannotate]
    lappend report_lines "port buffers: $dropped changed nets timed on placement parasitics"
  }
  summary "after the port buffers"
}
eco_port_buffers
