include $(CURDIR)/flow/common.mk

export DESIGN_NAME = vfu
export DESIGN_NICKNAME = vfu

# sources
# The slice is a hardened block here: its Liberty view makes it a black box.
export VERILOG_FILES = $(sort $(wildcard $(CURDIR)/rtl/*.sv))
export SDC_FILE = $(CURDIR)/constraints/vfu.sdc

# memories and slices
# The slice's bank macro is listed too, because the slang frontend checks
# every module it reads, the black box's sources included.
SLICE_VIEWS = $(CURDIR)/build/vfu_slice/views
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(SLICE_VIEWS)/vfu_slice.lef
MEMORY_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_typical.lib

# floorplan
# Four slices of 131.922 um with three 12 um channels and a 2.16 um edge on
# each side give a width of 568.008 um; the height is half of it, on the row
# grid. The core's east side is rounded up to the site grid, 18 nm past the
# row of slices.
export DIE_AREA = 0 0 568.008 284.04
export CORE_AREA = 2.16 2.16 565.866 281.88
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/vfu/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/vfu/pins.tcl
export PDN_TCL = $(FLOW_DIR)/vfu/pdn.tcl
export MAX_ROUTING_LAYER = M7
export TOP_PIN_BAND_UM = 8.64
export TOP_QUEUE_OFFSET_UM = 10.8
export TOP_MIDDLE_PINS_UM = 40

# placement
# The strip holds under 6% cells, so routability-driven inflation only keeps
# reverting to its snapshot there; the top places by timing and wire length.
export GPL_ROUTABILITY_DRIVEN = 0
