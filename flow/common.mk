export PLATFORM = asap7
export FLOW_DIR = $(CURDIR)/flow

# slice sources (also read by the top Makefile for the stage inputs)
include $(CURDIR)/flow/slice_sources.mk

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# floorplan
# The slices stand in one row along the top's south edge, and the monitor's
# keep-out lies at a share of the top's width from its southwest corner.
export SLICE_CHANNEL_UM = 12
export TOP_EDGE_UM = 2.16
export MONITOR_SIZE_UM = 20
export MONITOR_FRACTION = 0.4
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
# The scan swap rebuilds every flop, which drops the session's constraints on
# their pins. Macro placement writes no SDC, so it runs there and later steps
# read the constraints afresh by name.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
