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
SLICE_VIEWS ?= $(CURDIR)/build/vfu_slice/views
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(SLICE_VIEWS)/vfu_slice.lef
MEMORY_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_slow.lib
export ADDITIONAL_GDS = $(CURDIR)/build/vfu_slice/results/asap7/vfu_slice/base/6_final.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(SLICE_VIEWS)/vfu_slice_typical.lib

# registers marked keep before synthesis, so that equal ones are not merged
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/vfu/keep_registers.tcl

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
# The store head is held beside the east edge through global placement
# (global_place_pre.tcl), then released before the scan chains are stitched.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/vfu/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/vfu/global_place_post.tcl

# clock tree
# The tree is built of BUFx12 against M5 wire, and timing repair after it runs
# in the hook against port budgets taken from the built tree. The slices'
# clock pins run ahead of the top's registers by the slices' own insertion
# delay, the mean clock arrival at a slice's registers after its tree: 324 ps
# at SS (284 to 405) and 217 ps at FF (177 to 288), measured on the partition
# at its clock tree stage. The hook balances to the SS figure and reports the
# FF one.
# Views of the placed slice time its registers at the clock pin, so a top
# built on them gives the pins no advance.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/vfu/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/vfu/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(CURDIR)/constraints/vfu.sdc
PLACED_SLICE_VIEWS = $(findstring early_views,$(SLICE_VIEWS))
# The routed partition's registers sat 239 to 244 ps past its clock pin at SS
# in flat timing (r05), and r07's sit 5 ps later (mean 267.2 against 262.0 ps
# in the partition's own final timing). From the top's tree to its routed
# layout the advance shrank by 34 ps (r06: 326 ps after the tree, about 292 ps
# in flat timing), so the tree aims at 246 + 34 ps. The fast figure is only
# reported, scaled by the partition's FF to SS insertion (160 to 262 ps).
# In flat timing on r07 and r08 the slices' registers still ran 45 to 57 ps
# ahead of the top's at SS, so the aim comes down by about 45 ps to 235 ps
# (the fast figure scaled alike).
export TOP_SLICE_CLOCK_ADVANCE_PS = $(if $(PLACED_SLICE_VIEWS),0,235)
export TOP_SLICE_CLOCK_ADVANCE_FAST_PS = $(if $(PLACED_SLICE_VIEWS),0,144)
# store head registers clocked this much after the registers' mean at SS
# (cts_post.tcl), within the 58.8 ps that port registers may stand from it.
# r17 aimed at 35 ps, and the tree hook read the head at +31.6 to +44.8 ps;
# sign-off read it up to +71.1 ps at SS after routing (port skew over the
# limit on 413 of 1,628 port registers) and found hold -5.7 ps at FF from the
# ring into the head. With the head's data gates beside it (global place
# hook), st_ready no longer needs that much, so the aim comes down to 10 ps.
export TOP_STORE_HEAD_CLOCK_LATE_PS = 10
# staging registers (rd_staged) clocked this much from the registers' mean at
# SS (cts_post.tcl): r09 had them about 59 ps before it
export TOP_STORE_STAGING_CLOCK_LATE_PS = 0

# timing repair after the tree and at global route
export SETUP_SLACK_MARGIN = 10
# 80 store-ring endpoints lost 17 ps of hold between the tree and sign-off at
# FF (r06a), between registers behind different clock gates
export HOLD_SLACK_MARGIN = 20
# Sign-off found 41 pins up to 61.5 ps over the 320 ps slew limit after
# routing (r06a), so repair keeps a 10% slew margin, as in the partition.
export SLEW_MARGIN = 10
# clock gates are upsized until their loads see this slew at SS (cts_post.tcl)
export CLOCK_GATE_SLEW_PS = 55

# routing
# the slices' clock branch is balanced on the global routes' layers
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/vfu/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
