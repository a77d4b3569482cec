source $::env(FLOW_DIR)/vfu_slice/spare_cells.tcl

# The spare flops are placed first, so that they join the chains.
source $::env(FLOW_DIR)/scan_stitch.tcl
