source $::env(FLOW_DIR)/clock_macros.tcl

# clock wires
# The platform's clock wire estimate is 51 ohm/um. The tree routes on M4 and
# M5, and M5 has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# memories and slices off the tree
# The tree builder would clock both on a macro tree of their own. The memories
# are hung on the register tree once it is built, and the slices get a branch
# of their own from the trunk (cts_post.tcl).
set ::memory_clock_pins {}
set ::slice_clock_pins {}
foreach pin [take_off_macro_clocks] {
  if {[[[$pin getInst] getMaster] getName] eq "vfu_slice"} {
    lappend ::slice_clock_pins $pin
  } else {
    lappend ::memory_clock_pins $pin
  }
}
puts "[llength $::memory_clock_pins] memory and [llength $::slice_clock_pins] slice clock pins taken off the tree"

