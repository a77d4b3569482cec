SHELL := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vfu_slice/config.mk WORK_HOME=$(CURDIR)/build/vfu_slice
SLICE_RESULTS = build/vfu_slice/results/asap7/vfu_slice/base

TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vfu/config.mk WORK_HOME=$(CURDIR)/build/vfu
TOP_RESULTS = build/vfu/results/asap7/vfu/base

OPENROAD = openroad -exit -no_init -no_splash

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-check
.PHONY: top-synth top-floorplan top-place top-check
.PHONY: flow-place

# partition
slice-synth:
	$(SLICE_FLOW) synth
	REPORT_ODB=$(SLICE_RESULTS)/1_synth.odb REPORT_UTILIZATION=0.52 REPORT_ASPECT=1.3 REPORT_MARGIN_UM=2.16 \
	  $(OPENROAD) flow/report_cells.tcl | tee $(SLICE_RESULTS)/cells.txt

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(SLICE_FLOW) place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=build/vfu_slice/vfu_slice_place.png IMAGE_RESOLUTION=0.12 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/save_image.tcl

slice-views: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl CORNERS=fast RUN_LOG_NAME_STEM=views_fast

slice-check:
	CHECK_LEVEL=vfu_slice CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_RESULTS=$(SLICE_RESULTS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# top
top-synth: slice-views
	$(TOP_FLOW) synth
	REPORT_ODB=$(TOP_RESULTS)/1_synth.odb $(OPENROAD) flow/report_cells.tcl | tee $(TOP_RESULTS)/cells.txt

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_PNG=build/vfu/vfu_place.png IMAGE_RESOLUTION=0.15 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/save_image.tcl

top-check:
	CHECK_LEVEL=vfu CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_RESULTS=$(TOP_RESULTS) \
	  CHECK_SLICE_ODB=$(SLICE_RESULTS)/3_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# the flow through placement of both levels
flow-place: slice-place top-place

# function checks
.PHONY: model-test lane-test bench lockstep xcheck ci

model-test:
	python3 model/test_vfu_model.py

lane-test:
	tests/lane/run.sh

bench:
	tb/run.sh

lockstep:
	tests/lockstep/run.sh

xcheck:
	tests/xcheck/run.sh

# every CI check, the README's test command
ci:
	scripts/ci.sh

# partition clock tree, routing and final views
.PHONY: slice-cts slice-route slice-final

SLICE_STAGE_FLOW = $(SLICE_FLOW) SKIP_REPORT_METRICS=1

slice-cts: slice-place
	$(SLICE_STAGE_FLOW) cts

slice-route: slice-cts
	$(SLICE_STAGE_FLOW) route

slice-final: slice-route
	$(SLICE_STAGE_FLOW) finish
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=6_route_report
	IMAGE_ODB=$(SLICE_RESULTS)/6_final.odb IMAGE_PNG=build/vfu_slice/vfu_slice_route.png IMAGE_RESOLUTION=0.12 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/save_image.tcl
