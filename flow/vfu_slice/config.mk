include $(CURDIR)/flow/common.mk

export DESIGN_NAME = vfu_slice
export DESIGN_NICKNAME = vfu_slice

# sources
export VERILOG_FILES = $(SLICE_SOURCES)
export SDC_FILE = $(CURDIR)/constraints/vfu_slice.sdc

# register banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Trial synthesis gives about 5,470 um2 of cells besides the 5,618 um2 of banks. At
# 52% starting utilization that needs a core of 21,300 um2, so the die is
# 131.922 x 171.45 um at 1.3:1 with a 2.16 um core margin (51.9% measured).
export DIE_AREA = 0 0 131.922 171.45
export CORE_AREA = 2.16 2.16 129.762 169.29
export SLICE_PIN_BAND_UM = 8.64
export SLICE_BANK_BACK_GAP_UM = 4.32
export SLICE_MIDDLE_PINS_UM = 24
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vfu_slice/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/vfu_slice/pins.tcl
export PDN_TCL = $(FLOW_DIR)/vfu_slice/pdn.tcl
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/vfu_slice/global_place_post.tcl

# clock tree
# The tree is built of BUFx12 against M5 wire. Timing repair after the tree
# runs in the hook, against port budgets that the constraints take from the
# built tree, so the stock repair at this step is skipped.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/vfu_slice/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/vfu_slice/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC_FILE = $(CURDIR)/constraints/vfu_slice.sdc

# timing repair after the tree and at global route
# Both corners are repaired. The bank pins need about 50 ps of hold at every
# corner, and hold read 4 to 6 ps worse in flat timing than in the block alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Sign-off found 28 collector pins up to 24 ps over the 320 ps slew limit
# after routing (r05), so repair keeps a 10% slew margin.
export SLEW_MARGIN = 10
# clock gates are upsized until their loads see this slew at SS (cts_post.tcl)
export CLOCK_GATE_SLEW_PS = 55

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
