# clock wires
# The platform's clock wire estimate is 51 ohm/um. The tree routes on M4 and
# M5, and M5 has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# banks off the tree
# The tree builder would put the banks on a macro tree of their own, clocked
# apart from the registers. Their clock pins are taken off here and hung on
# the register tree once it is built (cts_post.tcl).
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins $pin
  $pin disconnect
}
puts "[llength $::bank_clock_pins] bank clock pins taken off the tree"
