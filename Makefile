SHELL := bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' SKIP_REPORT_METRICS=1
OPENROAD = openroad -exit -no_init -no_splash
IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/save_image.tcl

# The top reads the partition's views from the routed layout. CI, which stops
# at placement, gives SLICE_VIEW_SET=early_views for views of the placed one.
SLICE_VIEW_SET ?= views
SLICE_VIEWS = $(CURDIR)/build/vfu_slice/$(SLICE_VIEW_SET)

slice_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vfu_slice/config.mk WORK_HOME=$(CURDIR)/build/vfu_slice
slice_RESULTS = build/vfu_slice/results/asap7/vfu_slice/base
slice_DESIGN = vfu_slice
slice_SYNTH_INPUTS =
slice_CELLS_REPORT = REPORT_UTILIZATION=0.52 REPORT_ASPECT=1.3 REPORT_MARGIN_UM=2.16
slice_IMAGE_RESOLUTION = 0.12
slice_CHECK = 

top_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/vfu/config.mk WORK_HOME=$(CURDIR)/build/vfu SLICE_VIEWS=$(SLICE_VIEWS)
top_RESULTS = build/vfu/results/asap7/vfu/base
top_DESIGN = vfu
top_SYNTH_INPUTS = flow/vfu/keep_registers.tcl $(addprefix $(SLICE_VIEWS)/vfu_slice,.lef _slow.lib _typical.lib _fast.lib)
top_CELLS_REPORT =
top_IMAGE_RESOLUTION = 0.15
top_CHECK = CHECK_SLICE_ODB=$(slice_RESULTS)/3_place.odb
# The top's timing ECO (flow/timing_eco.tcl) also swaps the threshold on
# paths under 5 ps of setup, buffers register clock pins over 58 ps at SS
# (60 ps at TT is the limit; r12's 68.3 ps at SS read 62.9 ps at TT), puts
# hold cells back along the hold path where the data pin lacks setup slack,
# and rebuffers nets over 256 ps (80% of the 320 ps limit: in r13, at 85%,
# three pins of nets under it before the ECO ended over 320 ps) with
# repair_design and buffer chains. Its hold cells aim at 15 ps, since
# sign-off read r14's hold 11 ps worse at FF than the ECO had (-6.0 ps,
# behind a clock buffer that the ECO timed on placement parasitics), and at
# 40 ps at block pins (the slices' and the memories'), since flat timing
# reads hold into the slices about 20 ps worse than the top's sign-off on
# the partition's view (r33: u_slice1/wr_data[12] at +16.1 ps in the top's
# sign-off, -3.4 ps in flat timing, with 25 ps aimed at), and sign-off read
# those pins up to 9 ps worse than the ECO. They go in over up to eight
# rounds: in r28, four rounds left 210 pins under the margin, and sign-off
# read 43 of them under 0 (hold -7.5 ps at FF, the ECO +1.7 ps). The
# partition's ECO has its own arguments, below. Before the hold cells, the
# top's own steps (TOP_ECO_STEPS) move the loads that share an input port's
# net with its port buffer behind that buffer, move each lockup latch with a
# slow output beside its load, with its row of buffers before it, move port
# registers' clock pins that stand too far from the port registers' mean,
# take hold buffers off the worst paths of endpoints under 60 ps of setup,
# and meet hold at the store head's data pins on pins that st_ready does not
# reach, and at register data pins more than 25 ps under the margin, in up to
# eight rounds; each hold cell reads hold and setup again as it goes in. In
# r21 and r23 the hold cells on the head's gates broke setup from st_ready by
# 110 and 113 ps. Output ports that repair_design leaves get a row of buffers
# from their driver.
TOP_ECO_STEPS = vfu/eco_port_buffers.tcl vfu/eco_lockup.tcl vfu/eco_port_skew.tcl vfu/eco_setup_recovery.tcl vfu/eco_early_hold.tcl
top_ECO_INPUTS = $(addprefix flow/,$(TOP_ECO_STEPS)) flow/clock_macros.tcl flow/vfu/cts_procs.tcl
top_ECO_ARGS = ECO_SETUP_VT_SWAP=1 ECO_CLOCK_SLEW_PS=58 ECO_HOLD_WALK=1 ECO_SLEW_REPAIR=resizer ECO_SLEW_TARGET_PS=256 \
  ECO_HOLD_MARGIN_PS=15 ECO_HOLD_BLOCK_MARGIN_PS=40 ECO_STEPS='$(TOP_ECO_STEPS)' ECO_HOLD_LIVE=1 \
  ECO_SETUP_RECOVERY_PS=60 ECO_HOLD_ROUNDS=8

# The partition's timing ECO moves the leaf buffer of register clock pins
# over 58 ps at SS among them, and removes its balancing loads (r27 left six
# rd_data clock pins at 63.0 ps at TT, 60 ps the limit, behind a leaf buffer
# 75 um away; r30's buffer among them met the slew limit, but put them 63.9
# ps after the port registers' mean, against 58.8 ps). It gives register
# data pins that the slice's input ports reach 15 ps of hold (10 ps over the
# rest), since flat timing read hold into u_slice2/wr_data_q[98] at -9.1 ps
# on r28 with r27, where the top's own sign-off, on the partition's view,
# found no miss.
slice_ECO_ARGS = ECO_CLOCK_SLEW_PS=58 ECO_CLOCK_SLEW_FIX=move ECO_HOLD_INPUT_PORTS='op_* wr_data*' ECO_HOLD_INPUT_MARGIN_PS=15
slice_LAST_STAGE = eco
slice_LAST_ODB = 5_5_eco.odb
slice_CLEANUP_STAGE =

# The top's clean-up after its ECO (flow/vfu/eco_cleanup.tcl): drivers of
# nets that the ECO's routing left over 300 ps of slew at SS are made
# stronger on the same wires (r33: two nets at 356 and 328 ps).
top_LAST_STAGE = cleanup
top_LAST_ODB = 5_6_cleanup.odb
top_CLEANUP_STAGE = $(STAGE) $(STAMPS)/top-cleanup $(top_RESULTS)/5_6_cleanup.odb \
  "$(STAMPS)/top-eco flow/vfu/eco_cleanup.tcl flow/eco_route.tcl flow/vfu/cts_procs.tcl" \
  $(top_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vfu/eco_cleanup.tcl RUN_LOG_NAME_STEM=5_6_cleanup

# stages
# Each stage runs again when the content of its inputs or of the stage before
# changes, whatever the files' dates (scripts/stage.sh).
STAGE = scripts/stage.sh
STAMPS = build/stamps
# RTL that each level's synthesis reads: the slice its own sources, the top
# every file
include flow/slice_sources.mk
slice_RTL = $(patsubst $(CURDIR)/%,%,$(SLICE_SOURCES))
top_RTL = $(sort $(wildcard rtl/*.sv rtl/models/*.sv))

define level
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-views $(1)-check

$(1)-synth:
	$$(STAGE) $$(STAMPS)/$(1)-synth $$($(1)_RESULTS)/1_synth.odb \
	  "$$($(1)_RTL) flow/synth.tcl flow/common.mk flow/slice_sources.mk flow/$$($(1)_DESIGN)/config.mk constraints/$$($(1)_DESIGN).sdc $$($(1)_SYNTH_INPUTS)" \
	  $$(MAKE) --no-print-directory $(1)-synth-run

$(1)-synth-run:
	$$($(1)_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	REPORT_ODB=$$($(1)_RESULTS)/1_synth.odb $$($(1)_CELLS_REPORT) $$(OPENROAD) flow/report_cells.tcl | tee $$($(1)_RESULTS)/cells.txt

$(1)-floorplan: $(1)-synth
	$$(STAGE) $$(STAMPS)/$(1)-floorplan $$($(1)_RESULTS)/2_floorplan.odb \
	  "$$(STAMPS)/$(1)-synth $$(wildcard flow/$$($(1)_DESIGN)/floorplan.tcl flow/$$($(1)_DESIGN)/pins.tcl flow/$$($(1)_DESIGN)/pdn.tcl) flow/pin_rows.tcl flow/tapcell.tcl flow/scan_swap.tcl" \
	  $$($(1)_FLOW) do-floorplan

$(1)-place: $(1)-floorplan
	$$(STAGE) $$(STAMPS)/$(1)-place $$($(1)_RESULTS)/3_place.odb \
	  "$$(STAMPS)/$(1)-floorplan flow/scan_stitch.tcl $$(wildcard flow/$$($(1)_DESIGN)/global_place_pre.tcl flow/$$($(1)_DESIGN)/global_place_post.tcl flow/$$($(1)_DESIGN)/spare_cells.tcl)" \
	  $$(MAKE) --no-print-directory $(1)-place-run

$(1)-place-run:
	$$($(1)_FLOW) do-place
	$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	IMAGE_ODB=$$($(1)_RESULTS)/3_place.odb IMAGE_PNG=build/$$($(1)_DESIGN)/$$($(1)_DESIGN)_place.png \
	  IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION) $$(IMAGE)

$(1)-cts: $(1)-place
	$$(STAGE) $$(STAMPS)/$(1)-cts $$($(1)_RESULTS)/4_cts.odb \
	  "$$(STAMPS)/$(1)-place $$(wildcard flow/$$($(1)_DESIGN)/cts_*.tcl flow/clock_*.tcl)" \
	  $$($(1)_FLOW) do-cts

# routing, then the scripted ECO on the routed database
$(1)-route: $(1)-cts
	$$(STAGE) $$(STAMPS)/$(1)-route $$($(1)_RESULTS)/5_route.odb \
	  "$$(STAMPS)/$(1)-cts flow/eco.tcl $$(wildcard flow/$$($(1)_DESIGN)/global_route_*.tcl)" \
	  $$(MAKE) --no-print-directory $(1)-route-run

$(1)-route-run:
	$$($(1)_FLOW) do-route
	$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# timing ECO on the routed database: slew and hold on the extracted wires
$(1)_ECO_STAGE = $$(STAGE) $$(STAMPS)/$(1)-eco $$($(1)_RESULTS)/5_5_eco.odb "$$(STAMPS)/$(1)-route flow/timing_eco.tcl flow/extract_routed.tcl flow/eco_route.tcl $$($(1)_ECO_INPUTS)" \
	  $$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_eco $$($(1)_ECO_ARGS)

$(1)-eco: $(1)-route
	$$($(1)_ECO_STAGE)

# The platform has no metal fill, so the flow's fill step only copies the
# routed database: the last ECO stage's database takes its place (the
# partition's ECO, the top's clean-up after its ECO).
$(1)-final: $(1)-$$($(1)_LAST_STAGE)
	$$(STAGE) $$(STAMPS)/$(1)-final $$($(1)_RESULTS)/6_final.gds \
	  "$$(STAMPS)/$(1)-$$($(1)_LAST_STAGE) flow/report_route.tcl" \
	  $$(MAKE) --no-print-directory $(1)-final-run

$(1)-final-run:
	$$($(1)_ECO_STAGE)
	$$($(1)_CLEANUP_STAGE)
	cp $$($(1)_RESULTS)/$$($(1)_LAST_ODB) $$($(1)_RESULTS)/6_1_fill.odb
	$$($(1)_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
	$$($(1)_FLOW) run RUN_SCRIPT=$$(CURDIR)/flow/report_route.tcl RUN_LOG_NAME_STEM=6_route_report
	IMAGE_ODB=$$($(1)_RESULTS)/6_final.odb IMAGE_PNG=build/$$($(1)_DESIGN)/$$($(1)_DESIGN)_route.png \
	  IMAGE_RESOLUTION=$$($(1)_IMAGE_RESOLUTION) $$(IMAGE)

# one corner a session, from the routed layout
$(1)-views: $(1)-final
	$$(STAGE) $$(STAMPS)/$(1)-views build/$$($(1)_DESIGN)/views/$$($(1)_DESIGN)_fast.lib \
	  "$$(STAMPS)/$(1)-final flow/write_views.tcl" \
	  $$(MAKE) --no-print-directory $(1)-views-run VIEW_STAGE=6_final VIEW_SET=views

$(1)-views-run:
	$$(foreach corner,slow typical fast,$$($(1)_FLOW) $$(VIEW_FLOW_ARGS) run RUN_SCRIPT=$$(CURDIR)/flow/write_views.tcl CORNERS=$$(corner) \
	  VIEW_STAGE=$$(VIEW_STAGE) VIEW_SET=$$(VIEW_SET) RUN_LOG_NAME_STEM=$$(VIEW_SET)_$$(corner) &&) true

$(1)-check: $(1)-place
	CHECK_LEVEL=$$($(1)_DESIGN) CHECK_ODB=$$($(1)_RESULTS)/3_place.odb CHECK_RESULTS=$$($(1)_RESULTS) $$($(1)_CHECK) \
	  $$(OPENROAD) scripts/check_floorplan.tcl
endef

$(eval $(call level,slice))
$(eval $(call level,top))

.PHONY: top-cleanup
top-cleanup: top-eco
	$(top_CLEANUP_STAGE)

# views of the placed partition, for a top that starts early
.PHONY: slice-early-views
slice-early-views: slice-place
	$(STAGE) $(STAMPS)/slice-early-views build/vfu_slice/early_views/vfu_slice_fast.lib \
	  "$(STAMPS)/slice-place flow/write_views.tcl" \
	  $(MAKE) --no-print-directory slice-views-run VIEW_STAGE=3_place VIEW_SET=early_views

ifeq ($(SLICE_VIEW_SET),early_views)
top-synth: slice-early-views
else
top-synth: slice-views
endif

# revision B's layout: the E5M2 saturation as a functional ECO on revision
# A's final partition (flow/vfu_slice/sat_eco.tcl), in the flow variant sat,
# and its views, one corner a session
SAT_RESULTS = build/vfu_slice/results/asap7/vfu_slice/sat
.PHONY: slice-sat-eco slice-sat-eco-run slice-sat-views
slice-sat-eco: slice-final
	$(STAGE) $(STAMPS)/slice-sat-eco $(SAT_RESULTS)/6_final.gds \
	  "$(STAMPS)/slice-final flow/vfu_slice/sat_eco.tcl flow/eco_route.tcl" \
	  $(MAKE) --no-print-directory slice-sat-eco-run

slice-sat-eco-run:
	mkdir -p $(SAT_RESULTS)
	cp $(slice_RESULTS)/6_final.odb $(SAT_RESULTS)/6_eco_start.odb
	cp $(slice_RESULTS)/6_final.sdc $(SAT_RESULTS)/6_eco_start.sdc
	cp $(slice_RESULTS)/6_final.sdc $(SAT_RESULTS)/5_route.sdc
	$(slice_FLOW) FLOW_VARIANT=sat run RUN_SCRIPT=$(CURDIR)/flow/vfu_slice/sat_eco.tcl RUN_LOG_NAME_STEM=6_eco_sat \
	  SAT_ECO_BASE=$(CURDIR)/$(slice_RESULTS)
	$(slice_FLOW) FLOW_VARIANT=sat do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
	IMAGE_ODB=$(SAT_RESULTS)/6_final.odb IMAGE_PNG=build/vfu_slice/vfu_slice_sat_route.png \
	  IMAGE_RESOLUTION=$(slice_IMAGE_RESOLUTION) $(IMAGE)

slice-sat-views: slice-sat-eco
	$(STAGE) $(STAMPS)/slice-sat-views build/vfu_slice/views_b/vfu_slice_fast.lib \
	  "$(STAMPS)/slice-sat-eco flow/write_views.tcl" \
	  $(MAKE) --no-print-directory slice-views-run VIEW_FLOW_ARGS=FLOW_VARIANT=sat VIEW_STAGE=6_final VIEW_SET=views_b

# revision B's synthesis, in the patched copy: the netlist that sign-off's
# equiv compares revision B's partition with
.PHONY: eco-slice-synth
eco-slice-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) slice-synth NUM_CORES=$(NUM_CORES)

# revision B's top: revision A's routed top, whose layout revision B leaves as
# it is, streamed out again with revision B's partition in place of A's
SAT_TOP_GDS = build/eco/vfu/6_final.gds
.PHONY: top-sat-gds top-sat-gds-run
top-sat-gds: top-final slice-sat-eco
	$(STAGE) $(STAMPS)/top-sat-gds $(SAT_TOP_GDS) "$(STAMPS)/top-final $(STAMPS)/slice-sat-eco" \
	  $(MAKE) --no-print-directory top-sat-gds-run

# revision B's top views: the same layout timed with revision B's partition
# views, one corner a session
.PHONY: top-sat-views
top-sat-views: top-final slice-sat-views
	$(STAGE) $(STAMPS)/top-sat-views build/vfu/views_b/vfu_fast.lib \
	  "$(STAMPS)/top-final $(STAMPS)/slice-sat-views flow/write_views.tcl" \
	  $(MAKE) --no-print-directory top-views-run VIEW_STAGE=6_final VIEW_SET=views_b SLICE_VIEW_SET=views_b

top-sat-gds-run:
	mkdir -p $(dir $(SAT_TOP_GDS))logs
	$(top_FLOW) do-gds-merged ADDITIONAL_GDS=$(CURDIR)/$(SAT_RESULTS)/6_final.gds \
	  GDS_MERGED_FILE=$(CURDIR)/$(SAT_TOP_GDS) LOG_DIR=$(CURDIR)/$(dir $(SAT_TOP_GDS))logs

# where the top's store head is clocked against the registers' mean, at each
# stage that has a database (flow/vfu/head_clock.tcl); not a stage, a report
HEAD_CLOCK_REPORT = $(CURDIR)/build/vfu/reports/asap7/vfu/base/head_clock.txt
.PHONY: top-head-clock
top-head-clock:
	rm -f $(HEAD_CLOCK_REPORT)
	for stage in 4_cts 5_1_grt 5_route 6_final; do \
	  if [ -f $(top_RESULTS)/$$stage.odb ]; then \
	    $(top_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/vfu/head_clock.tcl RUN_LOG_NAME_STEM=head_clock_$$stage \
	      HEAD_STAGE=$$stage HEAD_CLOCK_REPORT=$(HEAD_CLOCK_REPORT) || exit 1; \
	  fi; \
	done
	cat $(HEAD_CLOCK_REPORT)

# hand-off views of both levels of both revisions, in build/handoff/A and B:
# revision B's partition is its layout ECO (flow variant sat) with views_b,
# and its top is revision A's layout with revision B's partition in the GDS
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_PARASITICS = $(foreach level,vfu_slice vfu vfu_slice_eco vfu_eco,$(foreach corner,SS TT FF,build/signoff/$(level)/parasitics/$(corner).spef))

.PHONY: handoff handoff-run
handoff: $(HANDOFF_PARASITICS) slice-views top-views slice-sat-views top-sat-views top-sat-gds
	$(MAKE) --no-print-directory handoff-run
	ls -l build/handoff/*/*

handoff-run: $(foreach revision,A B,$(foreach level,slice top,$(level)-handoff-$(revision)))

# Sign-off extracts the parasitics; make does not run it for the hand-off.
build/signoff/%.spef:
	@echo "$@ is missing: run make signoff first"; exit 1

# handoff LEVEL REVISION RESULTS VIEWS GDS SIGNOFF_OUT SLICE_VIEWS
define handoff
.PHONY: $(1)-handoff-$(2)
$(1)-handoff-$(2): out = build/handoff/$(2)/$$($(1)_DESIGN)
$(1)-handoff-$(2):
	for corner in SS TT FF; do spef=$(6)/parasitics/$$$$corner.spef; \
	  test $$$$spef -nt $(3)/6_final.odb || { echo "$$$$spef is older than the layout: run make signoff again"; exit 1; }; done
	rm -rf $$(out) && mkdir -p $$(out)
	cp $(5) $$(out)/$$($(1)_DESIGN).gds
	cp $(3)/6_final.v $$(out)/$$($(1)_DESIGN).v
	cp $$(addprefix $(4)/$$($(1)_DESIGN),.lef _slow.lib _typical.lib _fast.lib) $$(out)/
	$$(foreach pair,$$(HANDOFF_CORNERS),cp $(6)/parasitics/$$(lastword $$(subst :, ,$$(pair))).spef \
	  $$(out)/$$($(1)_DESIGN)_$$(firstword $$(subst :, ,$$(pair))).spef &&) true
	$$(foreach mode,func shift,SIGNOFF_MODE=$$(mode) HANDOFF_LEVEL=$$($(1)_DESIGN) HANDOFF_NETLIST=$(3)/6_final.v \
	  HANDOFF_PARASITICS=$(6)/parasitics HANDOFF_SLICE_VIEWS=$(7) \
	  HANDOFF_SDC=$$(out)/$$($(1)_DESIGN)_$$(mode).sdc sta -no_splash -threads 2 -exit scripts/handoff_sdc.tcl &&) true
endef

$(eval $(call handoff,slice,A,$(slice_RESULTS),build/vfu_slice/views,$(slice_RESULTS)/6_final.gds,build/signoff/vfu_slice,build/vfu_slice/views))
$(eval $(call handoff,top,A,$(top_RESULTS),build/vfu/views,$(top_RESULTS)/6_final.gds,build/signoff/vfu,build/vfu_slice/views))
$(eval $(call handoff,slice,B,$(SAT_RESULTS),build/vfu_slice/views_b,$(SAT_RESULTS)/6_final.gds,build/signoff/vfu_slice_eco,build/vfu_slice/views_b))
$(eval $(call handoff,top,B,$(top_RESULTS),build/vfu/views_b,$(SAT_TOP_GDS),build/signoff/vfu_eco,build/vfu_slice/views_b))

# function checks
.PHONY: model-test lane-test bench lockstep xcheck reset-check ci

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

reset-check:
	tests/reset_domains/run.sh

# every CI check, the README's test command
ci:
	scripts/ci.sh

# revision b
# The E5M2 saturation is revision A's checkout with the patches in eco/ applied
# in a copy, and every check of revision B runs in that copy.
ECO_TREE = build/revision_b
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tests.patch
ECO_CASES = $(ECO_TREE)/build/committed_cases

.PHONY: eco-tree eco-cases eco-model-test eco-lane-test eco-bench eco-xcheck eco-lockstep eco-lockstep-sat eco-faults eco-function

eco-tree:
	scripts/eco_tree.sh $(ECO_TREE) $(ECO_PATCHES)

# the patch's cases and lane vectors are what revision B's model and generators write
eco-cases: eco-tree
	rm -rf $(ECO_CASES)
	mkdir -p $(ECO_CASES)
	cp -r $(ECO_TREE)/tests/cases $(ECO_TREE)/tests/lane/vectors.hex $(ECO_CASES)/
	cd $(ECO_TREE) && python3 tests/make_cases.py && python3 tests/lane/gen_vectors.py
	diff -r $(ECO_CASES)/cases $(ECO_TREE)/tests/cases
	diff $(ECO_CASES)/vectors.hex $(ECO_TREE)/tests/lane/vectors.hex

eco-model-test: eco-tree
	cd $(ECO_TREE) && python3 model/test_vfu_model.py

eco-lane-test: eco-tree
	cd $(ECO_TREE) && tests/lane/run.sh

eco-bench: eco-tree
	cd $(ECO_TREE) && tb/run.sh

eco-xcheck: eco-tree
	cd $(ECO_TREE) && tests/xcheck/run.sh

# sat held at 0 for both designs: every port trace equal to the trial RTL's
eco-lockstep: eco-tree
	cd $(ECO_TREE) && tests/lockstep/run.sh sat_clear

# sat as issued: only the lanes that the model's sat changes may differ
eco-lockstep-sat: eco-tree
	cd $(ECO_TREE) && tests/lockstep/run.sh sat

# each deliberate fault of tests/faults/list fails the test named beside it
eco-faults: eco-tree
	cd $(ECO_TREE) && tests/faults/run.sh

eco-function: eco-cases eco-model-test eco-lane-test eco-bench eco-xcheck eco-lockstep eco-lockstep-sat

# both levels to GDS, sign-off and the project's own checks on the layouts
# both revisions: revision B's partition (its synthesis in the patched copy,
# its layout ECO and views) and revision B's top GDS
.PHONY: signoff
signoff: top-views eco-slice-synth slice-sat-views top-sat-views top-sat-gds
	scripts/signoff_all.sh
