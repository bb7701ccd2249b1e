# ============================================================================
# Makefile -- VDIV layout by level and stage
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# The 900 MHz implementation, which also serves the 800 MHz bin. Its clock
# period is set in constraints/grade.tcl, and its results and sign-off names
# carry the grade.
override GRADE := 900
export GRADE
BUILD ?= build/$(GRADE)

# Tool commands, netlists and synthesis rules
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

# ============================================================================
# Settings
# ============================================================================

FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS      := 4

LANE  := $(BUILD)/vdiv_lane
TOP   := $(BUILD)/vdiv_top

LANE_SDC        ?= constraints/vdiv_lane_flow.sdc
LANE_REPORT_SDC ?= constraints/vdiv_lane_func.sdc
TOP_SDC         ?= constraints/vdiv_top_flow.sdc
TOP_REPORT_SDC  ?= constraints/vdiv_top_func.sdc

LANE_CONSTRAINTS := $(LANE_SDC) $(LANE_REPORT_SDC) constraints/vdiv_lane.sdc constraints/grade.tcl
TOP_CONSTRAINTS  := $(TOP_SDC) $(TOP_REPORT_SDC) constraints/vdiv_top.sdc constraints/grade.tcl

COMMON := flow/kit.tcl flow/checks.tcl
SPARES := flow/spares.tcl

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the checksums of its inputs and its settings. The file
# is rewritten only when that text changes, so a stage runs again only when
# the content of an input changed, not its date.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ sha256sum $(filter-out FORCE,$^); echo "platform $(PLATFORM_DIR) threads $(THREADS)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

# $(call layout,SCRIPT,ENVIRONMENT): one stage in the router, with its log.
layout = BUILD_DIR=$(@D) $(2) $(PNR) $(1) 2>&1 | tee $(@D)/logs/$(basename $(notdir $(1))).log

.PHONY: FORCE
FORCE:

# ============================================================================
# Lane
# ============================================================================

$(LANE)/1_floorplan.sum: $(SYNTH_LANE_NETLIST) flow/lane_floorplan.tcl $(COMMON) FORCE
	$(stamp)
$(LANE)/1_floorplan.odb: $(LANE)/1_floorplan.sum
	$(call layout,flow/lane_floorplan.tcl,NETLIST=$(SYNTH_LANE_NETLIST))

$(LANE)/2_scan.sum: $(LANE)/1_floorplan.odb flow/lane_scan.tcl flow/scan.tcl $(COMMON) FORCE
	$(stamp)
$(LANE)/2_scan.odb: $(LANE)/2_scan.sum
	$(call layout,flow/lane_scan.tcl)

$(LANE)/3_1_global_place.sum: $(LANE)/2_scan.odb flow/lane_global_place.tcl $(SPARES) $(LANE_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(LANE)/3_1_global_place.odb: $(LANE)/3_1_global_place.sum
	$(call layout,flow/lane_global_place.tcl,SDC_FILE=$(LANE_SDC))

$(LANE)/3_2_stitch.sum: $(LANE)/3_1_global_place.odb flow/lane_stitch.tcl flow/lane_chains.tcl $(COMMON) FORCE
	$(stamp)
$(LANE)/3_2_stitch.odb: $(LANE)/3_2_stitch.sum
	$(call layout,flow/lane_stitch.tcl)

$(LANE)/3_place.sum: $(LANE)/3_2_stitch.odb flow/lane_place.tcl $(LANE_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(LANE)/3_place.odb: $(LANE)/3_place.sum
	$(call layout,flow/lane_place.tcl,SDC_FILE=$(LANE_SDC) REPORT_SDC_FILE=$(LANE_REPORT_SDC))

LANE_MODES    := func shift capture bist
LANE_CORNERED := flow/lane_corners.tcl $(COMMON)

$(LANE)/4_cts.sum: $(LANE)/3_place.odb flow/lane_cts.tcl flow/scan_runs.tcl $(LANE_CONSTRAINTS) $(LANE_CORNERED) FORCE
	$(stamp)
$(LANE)/4_cts.odb: $(LANE)/4_cts.sum
	$(call layout,flow/lane_cts.tcl,SDC_FILE=$(LANE_SDC))

$(LANE)/5_route.sum: $(LANE)/4_cts.odb flow/lane_route.tcl $(LANE_CONSTRAINTS) $(LANE_CORNERED) FORCE
	$(stamp)
$(LANE)/5_route.odb: $(LANE)/5_route.sum
	$(call layout,flow/lane_route.tcl,SDC_FILE=$(LANE_SDC))

$(LANE)/6_final.sum: $(LANE)/5_route.odb flow/lane_final.tcl flow/lane_chains.tcl $(LANE_CORNERED) FORCE
	$(stamp)
$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef &: $(LANE)/6_final.sum
	$(call layout,flow/lane_final.tcl)

# Setup at SS and hold at FF in each mode, one session a mode
$(LANE)/timing.sum: $(LANE)/6_final.odb flow/lane_timing.tcl $(wildcard constraints/vdiv_lane*.sdc) constraints/grade.tcl $(LANE_CORNERED) FORCE
	$(stamp)
$(LANE)/reports/6_timing.rpt: $(LANE)/timing.sum
	for mode in $(LANE_MODES); do \
	    BUILD_DIR=$(LANE) MODE=$$mode SDC_FILE=constraints/vdiv_lane_$$mode.sdc \
	        $(PNR) flow/lane_timing.tcl > $(LANE)/logs/lane_timing_$$mode.log 2>&1 \
	        || { tail -20 $(LANE)/logs/lane_timing_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(LANE_MODES),$(LANE)/reports/6_$(mode)_summary.rpt) > $@
	cat $@

# The GDS merge writes new bytes at every run, and the top's sign-off asks
# for the lane's own run on the same GDS, so it too follows the content
# stamp and not the dates of a fresh checkout.
$(LANE)/gds.sum: $(LANE)/6_final.def flow/gds.py FORCE
	$(stamp)
$(LANE)/6_final.gds: $(LANE)/gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(LANE)/6_final.def -rd gds_file_out=$@ 2>&1 | tee $(LANE)/logs/gds.log

# Views of the routed lane for the top, each corner's model from a session
# of its own
LANE_CORNER_TAGS := slow:ss typical:tt fast:ff

$(LANE)/views.sum: $(LANE)/6_final.odb flow/lane_views.tcl $(LANE_CONSTRAINTS) $(LANE_CORNERED) FORCE
	$(stamp)
$(LANE)/vdiv_lane.lef $(LANE)/vdiv_lane_ss.lib $(LANE)/vdiv_lane_tt.lib $(LANE)/vdiv_lane_ff.lib &: $(LANE)/views.sum
	for pair in $(LANE_CORNER_TAGS); do \
	    corner=$${pair%:*}; tag=$${pair#*:}; \
	    abstract=$$([ $$corner = slow ] && echo ABSTRACT=$(LANE)/vdiv_lane.lef); \
	    env BUILD_DIR=$(LANE) SDC_FILE=$(LANE_SDC) CORNER=$$corner CORNER_TAG=$$tag $$abstract \
	        $(PNR) flow/lane_views.tcl > $(LANE)/logs/lane_views_$$tag.log 2>&1 \
	        || { tail -20 $(LANE)/logs/lane_views_$$tag.log; exit 1; }; \
	done

# ============================================================================
# Top
# ============================================================================

LANE_VIEWS := $(LANE)/vdiv_lane.lef $(LANE)/vdiv_lane_ss.lib

$(TOP)/1_floorplan.sum: $(SYNTH_TOP_NETLIST) $(LANE_VIEWS) flow/top_floorplan.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call layout,flow/top_floorplan.tcl,NETLIST=$(SYNTH_TOP_NETLIST) LANE_DIR=$(LANE))

$(TOP)/2_scan.sum: $(TOP)/1_floorplan.odb $(LANE_VIEWS) flow/top_scan.tcl flow/scan.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/2_scan.odb: $(TOP)/2_scan.sum
	$(call layout,flow/top_scan.tcl,LANE_DIR=$(LANE))

$(TOP)/3_1_global_place.sum: $(TOP)/2_scan.odb $(LANE_VIEWS) flow/top_global_place.tcl $(SPARES) $(TOP_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(TOP)/3_1_global_place.odb: $(TOP)/3_1_global_place.sum
	$(call layout,flow/top_global_place.tcl,SDC_FILE=$(TOP_SDC) LANE_DIR=$(LANE))

$(TOP)/3_2_stitch.sum: $(TOP)/3_1_global_place.odb $(LANE_VIEWS) flow/top_stitch.tcl flow/top_chains.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/3_2_stitch.odb: $(TOP)/3_2_stitch.sum
	$(call layout,flow/top_stitch.tcl,LANE_DIR=$(LANE))

$(TOP)/3_place.sum: $(TOP)/3_2_stitch.odb $(LANE_VIEWS) flow/top_place.tcl flow/top_chains.tcl $(TOP_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(call layout,flow/top_place.tcl,SDC_FILE=$(TOP_SDC) REPORT_SDC_FILE=$(TOP_REPORT_SDC) LANE_DIR=$(LANE))

# From the clock tree on, both corners are loaded, each with the lane's view
# of its own corner. The list is named in full, since a wildcard read before
# the lane's views exist left them out of the stage's input sums, and the
# next make call then redid the top from the clock tree with equal inputs.
LANE_TIMING := $(sort $(LANE)/vdiv_lane_ss.lib $(LANE)/vdiv_lane_tt.lib $(LANE)/vdiv_lane_ff.lib)
TOP_CORNERS := flow/top_corners.tcl flow/top_chains.tcl

$(TOP)/4_cts.sum: $(TOP)/3_place.odb $(LANE_VIEWS) $(LANE_TIMING) flow/top_cts.tcl flow/scan_runs.tcl $(TOP_CORNERS) $(TOP_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(TOP)/4_cts.odb: $(TOP)/4_cts.sum
	$(call layout,flow/top_cts.tcl,SDC_FILE=$(TOP_SDC) LANE_DIR=$(LANE))

$(TOP)/5_1_global_route.sum: $(TOP)/4_cts.odb $(LANE_VIEWS) $(LANE_TIMING) flow/top_global_route.tcl $(TOP_CORNERS) $(TOP_CONSTRAINTS) $(COMMON) $(TOOLS_MK) FORCE
	$(stamp)
$(TOP)/5_1_global_route.odb: $(TOP)/5_1_global_route.sum
	$(call layout,flow/top_global_route.tcl,SDC_FILE=$(TOP_SDC) LANE_DIR=$(LANE))

$(TOP)/5_2_route.sum: $(TOP)/5_1_global_route.odb $(LANE_VIEWS) $(LANE_TIMING) flow/top_route.tcl $(ROUTE_REPAIR_HOOK) $(TOP_CORNERS) $(TOP_CONSTRAINTS) $(COMMON) $(TOOLS_MK) FORCE
	$(stamp)
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.sum
	$(call layout,flow/top_route.tcl,SDC_FILE=$(TOP_SDC) LANE_DIR=$(LANE))

# ECO on the routed top, one mode after another, each in its own constraints
TOP_ECO_MODES     := shift func capture bist
TOP_MODE_SDC      := $(foreach mode,$(TOP_ECO_MODES),constraints/vdiv_top_$(mode).sdc) constraints/grade.tcl

$(TOP)/5_3_eco.sum: $(TOP)/5_2_route.odb $(LANE_VIEWS) $(LANE_TIMING) flow/top_eco.tcl $(ROUTE_REPAIR_HOOK) \
                    $(TOP_CORNERS) $(TOP_CONSTRAINTS) $(TOP_MODE_SDC) $(COMMON) $(TOOLS_MK) FORCE
	$(stamp)
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.sum
	@input=$(TOP)/5_2_route.odb; \
	for mode in $(TOP_ECO_MODES); do \
	    BUILD_DIR=$(@D) MODE=$$mode ECO_IN=$$input ECO_OUT=$(@D)/5_3_eco_$$mode.odb \
	    SDC_FILE=constraints/vdiv_top_$$mode.sdc LANE_DIR=$(LANE) \
	        $(PNR) flow/top_eco.tcl > $(@D)/logs/top_eco_$$mode.log 2>&1 \
	        || { tail -20 $(@D)/logs/top_eco_$$mode.log; exit 1; }; \
	    cat $(@D)/reports/5_3_eco_$$mode.rpt; \
	    input=$(@D)/5_3_eco_$$mode.odb; \
	done; \
	cp $$input $@

# SLVT cells that the routed paths no longer need go back to LVT.
$(TOP)/5_4_vt.sum: $(TOP)/5_3_eco.odb $(LANE_VIEWS) $(LANE_TIMING) flow/top_vt.tcl $(TOP_CORNERS) \
                   constraints/vdiv_top_func.sdc constraints/vdiv_top.sdc constraints/grade.tcl $(COMMON) FORCE
	$(stamp)
$(TOP)/5_4_vt.odb: $(TOP)/5_4_vt.sum
	$(call layout,flow/top_vt.tcl,SDC_FILE=constraints/vdiv_top_func.sdc LANE_DIR=$(LANE))

$(TOP)/6_final.sum: $(TOP)/5_4_vt.odb $(LANE_VIEWS) $(LANE_TIMING) flow/top_final.tcl $(TOP_CORNERS) $(TOP_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/6_final.sum
	$(call layout,flow/top_final.tcl,SDC_FILE=$(TOP_SDC) REPORT_SDC_FILE=$(TOP_REPORT_SDC) LANE_DIR=$(LANE))

# The lane's GDS joins the merge once the lane is routed.
LANE_GDS := $(wildcard $(LANE)/6_final.gds)

$(TOP)/gds.sum: $(TOP)/6_final.def $(LANE)/vdiv_lane.lef $(LANE_GDS) flow/gds.py FORCE
	$(stamp)
$(TOP)/6_final.gds: $(TOP)/gds.sum
	klayout -zz -r flow/gds.py -rd def_file=$(TOP)/6_final.def -rd gds_file_out=$@ \
	    -rd block_lef=$(LANE)/vdiv_lane.lef -rd block_gds="$(LANE_GDS)" \
	    -rd platform_dir=$(PLATFORM_DIR) 2>&1 | tee $(@D)/logs/gds.log

# The bumps' feed points for sign-off follow the die and its M9 straps. The
# table is written into the sign-off configuration, which is committed.
.PHONY: top-bumps
top-bumps: $(TOP)/1_floorplan.odb flow/top_bumps.py
	python3 flow/top_bumps.py $(TOP)/1_floorplan.def signoff/vdiv_top.toml

# ============================================================================
# Pictures
# ============================================================================

# Drawn by OpenROAD from the DEF, since the router draws none, and reduced to
# a palette by KLayout to keep the file small.
define picture
	DEF_FILE=$(1) PICTURE=$@ $(2) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $(@D)/logs/picture.log
	klayout -zz -r flow/picture_palette.py -rd picture_file=$@
endef

$(LANE)/3_place.png: $(LANE)/3_place.odb flow/picture.tcl flow/picture_palette.py
	$(call picture,$(LANE)/3_place.def)

$(LANE)/6_final.png: $(LANE)/6_final.def flow/picture.tcl flow/picture_palette.py
	$(call picture,$(LANE)/6_final.def)

$(TOP)/3_place.png: $(TOP)/3_place.odb $(LANE)/vdiv_lane.lef flow/picture.tcl flow/picture_palette.py
	$(call picture,$(TOP)/3_place.def,BLOCK_LEF=$(LANE)/vdiv_lane.lef)

$(TOP)/6_final.png: $(TOP)/6_final.def $(LANE)/vdiv_lane.lef flow/picture.tcl flow/picture_palette.py
	$(call picture,$(TOP)/6_final.def,BLOCK_LEF=$(LANE)/vdiv_lane.lef)

# The final layouts with their spare cells in blue
define spare_picture
	DEF_FILE=$(1) MARK_PATTERN='spare_*' MARKS=$(@D)/reports/spare_marks.txt PICTURE=$@ $(2) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/marked_picture.tcl 2>&1 | tee $(@D)/logs/picture.log
	klayout -zz -r flow/picture_marks.py -rd picture_file=$@ -rd marks_file=$(@D)/reports/spare_marks.txt -rd colour='#2080ff'
	klayout -zz -r flow/picture_palette.py -rd picture_file=$@
endef

$(LANE)/6_final_spares.png: $(LANE)/6_final.def flow/marked_picture.tcl flow/picture_marks.py flow/picture_palette.py
	$(call spare_picture,$(LANE)/6_final.def)

$(TOP)/6_final_spares.png: $(TOP)/6_final.def $(LANE)/vdiv_lane.lef flow/marked_picture.tcl flow/picture_marks.py \
                           flow/picture_palette.py
	$(call spare_picture,$(TOP)/6_final.def,BLOCK_LEF=$(LANE)/vdiv_lane.lef)

# The final layouts with their clock gates in red
define gate_picture
	DEF_FILE=$(1) MARK_PATTERN='*.u_gate' MARKS=$(@D)/reports/gate_marks.txt PICTURE=$@ $(2) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/marked_picture.tcl 2>&1 | tee $(@D)/logs/picture.log
	klayout -zz -r flow/picture_marks.py -rd picture_file=$@ -rd marks_file=$(@D)/reports/gate_marks.txt -rd colour='#ff2020' -rd size=5
	klayout -zz -r flow/picture_palette.py -rd picture_file=$@
endef

$(LANE)/6_final_gates.png: $(LANE)/6_final.def flow/marked_picture.tcl flow/picture_marks.py flow/picture_palette.py
	$(call gate_picture,$(LANE)/6_final.def)

$(TOP)/6_final_gates.png: $(TOP)/6_final.def $(LANE)/vdiv_lane.lef flow/marked_picture.tcl flow/picture_marks.py \
                          flow/picture_palette.py
	$(call gate_picture,$(TOP)/6_final.def,BLOCK_LEF=$(LANE)/vdiv_lane.lef)

# The final top with its clock gates in red and its lockup latches in blue
$(TOP)/6_final_latches.png: $(TOP)/6_final_gates.png $(TOP)/6_final.def $(LANE)/vdiv_lane.lef \
                            flow/marked_picture.tcl flow/picture_marks.py
	grep -E '^ *- [^ ]+ DLLx1_' $(TOP)/6_final.def | awk '{print $$2}' > $(@D)/reports/latch_names.txt
	DEF_FILE=$(TOP)/6_final.def MARK_LIST=$(@D)/reports/latch_names.txt MARKS=$(@D)/reports/latch_marks.txt \
	    PICTURE=$(@D)/6_final_latch_layer.png BLOCK_LEF=$(LANE)/vdiv_lane.lef QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/marked_picture.tcl 2>&1 | tee $(@D)/logs/picture_latches.log
	cp $(TOP)/6_final_gates.png $@
	klayout -zz -r flow/picture_marks.py -rd picture_file=$@ -rd marks_file=$(@D)/reports/latch_marks.txt -rd colour='#2060ff' -rd size=3

# ============================================================================
# Targets
# ============================================================================

.PHONY: lane-floorplan lane-scan lane-global-place lane-stitch lane-place lane-cts lane-route
.PHONY: lane-final lane-timing lane-gds lane-views lane-picture lane
lane-floorplan:    $(LANE)/1_floorplan.odb
lane-scan:         $(LANE)/2_scan.odb
lane-global-place: $(LANE)/3_1_global_place.odb
lane-stitch:       $(LANE)/3_2_stitch.odb
lane-place:        $(LANE)/3_place.odb
lane-cts:          $(LANE)/4_cts.odb
lane-route:        $(LANE)/5_route.odb
lane-final:        $(LANE)/6_final.odb
lane-timing:       $(LANE)/reports/6_timing.rpt
lane-gds:          $(LANE)/6_final.gds
lane-views:        $(LANE)/vdiv_lane.lef $(LANE)/vdiv_lane_ss.lib $(LANE)/vdiv_lane_tt.lib $(LANE)/vdiv_lane_ff.lib
lane-picture:      $(LANE)/3_place.png $(LANE)/6_final.png $(LANE)/6_final_spares.png $(LANE)/6_final_gates.png
lane:              lane-final lane-timing lane-gds lane-views

.PHONY: top-floorplan top-scan top-global-place top-stitch top-place top-cts top-global-route
.PHONY: top-route top-eco top-vt top-final top-gds top-picture top-final-picture top
top-floorplan:     $(TOP)/1_floorplan.odb
top-scan:          $(TOP)/2_scan.odb
top-global-place:  $(TOP)/3_1_global_place.odb
top-stitch:        $(TOP)/3_2_stitch.odb
top-place:         $(TOP)/3_place.odb
top-cts:           $(TOP)/4_cts.odb
top-global-route:  $(TOP)/5_1_global_route.odb
top-route:         $(TOP)/5_2_route.odb
top-eco:           $(TOP)/5_3_eco.odb
top-vt:            $(TOP)/5_4_vt.odb
top-final:         $(TOP)/6_final.odb
top-gds:           $(TOP)/6_final.gds
top-picture:       $(TOP)/3_place.png
top-final-picture: $(TOP)/6_final.png $(TOP)/6_final_spares.png $(TOP)/6_final_gates.png $(TOP)/6_final_latches.png
top:               top-gds top-final-picture

# Hold cells of the routed top by start and end group
.PHONY: top-hold-report
top-hold-report: $(TOP)/6_final.odb flow/report_hold_cells.tcl
	BUILD_DIR=$(TOP) DATABASE=$(TOP)/6_final.odb CORNERS_SCRIPT=top_corners.tcl SDC_FILE=$(TOP_SDC) \
	    LANE_DIR=$(LANE) REPORT=$(TOP)/reports/hold_cells.rpt $(PNR) flow/report_hold_cells.tcl \
	    > $(TOP)/logs/hold_cells.log 2>&1 || { tail -20 $(TOP)/logs/hold_cells.log; exit 1; }
	cat $(TOP)/reports/hold_cells.rpt

.PHONY: place layout all-levels ci-place clean-layout
place: lane-place top-place

# The lane comes first, with its views and GDS, and the top is then built
# on them in a new make, which finds the lane's GDS.
layout all-levels: lane
	$(MAKE) --no-print-directory top

# Checks of the global placement stop the flow on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected
# supply.
ci-place: lane-global-place

clean-layout:
	rm -rf $(LANE)/[0-9]_* $(LANE)/views.sum $(LANE)/timing.sum $(LANE)/vdiv_lane.lef $(LANE)/vdiv_lane_*.lib \
	    $(LANE)/reports $(LANE)/logs
	rm -rf $(TOP)/[0-9]_* $(TOP)/reports $(TOP)/logs

# ============================================================================
# Floorplan and scan checks
# ============================================================================

# Targets that sign-off does not measure: utilization, outline, pin sides,
# bank column and orientation, the M6 band and straps, routing layers, sizes
# and scan flops. The rejects target breaks copies of the lane DEF and
# expects each copy to fail its check.
FLOORPLAN_CHECK := python3 tests/check_floorplan.py
BAD_FLOORPLANS  := $(BUILD)/bad_floorplans

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-top-rejects check-floorplan-rejects check-scan-rejects

check-floorplan-lane: $(LANE)/3_1_global_place.odb
	$(FLOORPLAN_CHECK) --lane $(LANE)/3_1_global_place.def \
	    | tee $(LANE)/reports/3_1_floorplan_check.rpt

check-floorplan-top: $(TOP)/3_place.odb $(LANE)/3_place.odb $(LANE_VIEWS)
	$(FLOORPLAN_CHECK) --lane $(LANE)/3_place.def --top $(TOP)/3_place.def \
	    --lane-lef $(LANE)/vdiv_lane.lef | tee $(TOP)/reports/3_floorplan_check.rpt

# The top's pins over the lanes, judged through the ports' input buffers,
# must fail on a copy whose first buffered operand pin is off its lane pin,
# and its placement-stage count on a copy with 1,500 buffers more.
check-floorplan-top-rejects: $(TOP)/3_place.odb $(LANE)/3_place.odb $(LANE_VIEWS)
	python3 tests/make_bad_floorplans.py --top $(TOP)/3_place.def $(BAD_FLOORPLANS)/top
	$(FLOORPLAN_CHECK) --lane $(LANE)/3_place.def --top $(BAD_FLOORPLANS)/top/operand_pin_shifted.def \
	    --lane-lef $(LANE)/vdiv_lane.lef --expect-fail top.pins_over_lanes
	$(FLOORPLAN_CHECK) --lane $(LANE)/3_place.def --top $(BAD_FLOORPLANS)/top/hold_cells_early.def \
	    --lane-lef $(LANE)/vdiv_lane.lef --expect-fail top.cells

check-floorplan-rejects: $(LANE)/3_1_global_place.odb
	python3 tests/make_bad_floorplans.py $(LANE)/3_1_global_place.def $(BAD_FLOORPLANS)
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/pin_east.def        --expect-fail lane.pins_north
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/bank_unmirrored.def --expect-fail lane.bank_orientation
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/no_m6_band.def      --expect-fail lane.m6_band
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/flop_unscanned.def  --expect-fail lane.scan_flops
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/m7_wire.def         --expect-fail lane.layers_used
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/truncated.def       --expect-fail lane.def

# The lane's chain trace must stop on a link with one inverter and pass a
# link with two.
check-scan-rejects: $(LANE)/3_2_stitch.odb tests/scan_link_rejects.tcl flow/lane_chains.tcl
	@mkdir -p $(BAD_FLOORPLANS)
	LANE_DB=$(LANE)/3_2_stitch.odb REJECT_DIR=$(BAD_FLOORPLANS)/scan_links \
	    $(PNR) tests/scan_link_rejects.tcl 2>&1 | grep -E '^(PASS|FAIL)' | tee $(BAD_FLOORPLANS)/scan_links.rpt
	@! grep -q '^FAIL' $(BAD_FLOORPLANS)/scan_links.rpt
	@test $$(grep -c '^PASS' $(BAD_FLOORPLANS)/scan_links.rpt) -eq 2

# ============================================================================
# Tests
# ============================================================================

# make test is what continuous integration runs: the reference model, the
# exhaustive selection-table test, the unit benches, the sign-off command's
# function checks at both levels, the lane through global placement with its
# own checks and the equivalence proof of that netlist, the early sign-off of
# both levels, the floorplan targets, and the proof of the idle window that
# the idle power is read on.
SIGNOFF       ?= signoff
SIGNOFF_GRADE := -D grade=$(GRADE)
SIGNOFF_CORES ?= 4
SIGNOFF_OUT   := $(BUILD)/signoff
DESIGNS       := $(BUILD)/designs/vdiv_lane.json $(BUILD)/designs/vdiv_top.json

# Design descriptions of the grade, with its core clock period
$(BUILD)/designs/%.json: designs/%.json designs/for_grade.py constraints/grade.tcl
	@mkdir -p $(@D)
	python3 designs/for_grade.py --grade $(GRADE) $< $@

designs: $(DESIGNS)
CI_CHECKS     ?= lock,design,bench,coverage,mutants

.PHONY: test test-docs test-model test-units test-function test-early test-equiv designs

TEST_STEPS := test-docs test-model test-units test-function ci-place \
              test-equiv check-floorplan-lane check-floorplan-rejects check-scan-rejects test-early \
              check-idle-window check-idle-window-rejects

# Every step runs, and the last line counts the steps passed and failed.
test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-docs:
	for file in README.rst doc/*.rst runs/*.rst tools/README.rst; do \
	    python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

test-model:
	python3 model/srt_model.py
	SIM="$(SIM)" python3 tests/test_selection.py
	SIM="$(SIM)" python3 tests/test_selection.py --expect-reject tests/cases/bad_selection_table.txt

test-units:
	$(SIM) rtl/vdiv_divider.v rtl/vdiv_div_control.v rtl/vdiv_div_setup.v rtl/vdiv_div_recur.v \
	    rtl/vdiv_div_final.v rtl/vdiv_srt_select.v rtl/vdiv_lzc64.v rtl/vdiv_clock_gate.v \
	    tb/models/kit_cells.v tests/divider_tb.sv --top divider_tb
	$(SIM) -f tests/lane_tb.f --top lane_tb

test-function: $(DESIGNS)
	$(SIGNOFF) run signoff/vdiv_top.toml $(SIGNOFF_GRADE) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/ci_vdiv_top
	$(SIGNOFF) run signoff/vdiv_lane.toml $(SIGNOFF_GRADE) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/ci_vdiv_lane

test-equiv:
	$(MAKE) equiv-lane EQUIV_LANE_DB=$(LANE)/3_1_global_place.odb EQUIV_LANE_DIR=$(LANE)/equiv_global_place

test-early: ci-place $(SYNTH_TOP_NETLIST) $(DESIGNS)
	$(SIGNOFF) run signoff/vdiv_lane.toml $(SIGNOFF_GRADE) --early $(LANE)/3_1_global_place.def -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/early_vdiv_lane
	$(SIGNOFF) run signoff/vdiv_top.toml $(SIGNOFF_GRADE) --early $(SYNTH_TOP_NETLIST) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/early_vdiv_top

# ============================================================================
# Netlist simulations
# ============================================================================

# Cell models, scan shift, BIST and unknown-state runs on the gate netlists,
# without delays. The netlists are the final ones of each level once they
# exist, else the placed ones, and a stage may be named instead
# (LANE_SIM_STAGE=3_place). These targets never start synthesis or a layout
# stage: they read the databases and netlists as they stand.
SIM_DIR        := $(BUILD)/sim
NETLIST_SIM    ?= $(SIM_NETLIST)
CELL_MODELS    ?= $(SIM_DIR)/cells.v
KIT_LIBERTY    := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_SS_nldm_*.lib*)

LANE_SIM_STAGE   ?= $(if $(wildcard $(LANE)/6_final.odb),6_final,3_place)
TOP_SIM_STAGE    ?= $(if $(wildcard $(TOP)/6_final.odb),6_final,3_place)
LANE_SIM_NETLIST ?= $(SIM_DIR)/vdiv_lane_$(LANE_SIM_STAGE).v
TOP_SIM_NETLIST  ?= $(SIM_DIR)/vdiv_top_$(TOP_SIM_STAGE).v

# The order written at the end of the flow, else the one written at stitching
LANE_CHAIN_REPORT ?= $(firstword $(wildcard $(LANE)/reports/scan_chains.rpt $(LANE)/reports/3_2_scan_chains.rpt))
TOP_CHAIN_REPORT  ?= $(firstword $(wildcard $(TOP)/reports/scan_chains.rpt $(TOP)/reports/3_2_scan_chains.rpt))

# Each run can be given a bad input. SCAN_MUTATION (cut or swap) breaks chain
# 3 in a copy of the netlist, a BIST case fault:LANE:BANK injects a fault into
# one macro (with :unexpected the checks expect none), and XCHECK_FORCE names
# an output whose register is forced to X.
SCAN_MUTATION ?=
BIST_CASES    ?= clean fault:5:1 fault:2:2:stuck=10
XCHECK_FORCE  ?=

SIM_STEPS := sim-cells sim-scan-lane sim-scan-top sim-bist-top sim-xcheck-top

.PHONY: sim-netlists $(SIM_STEPS)

$(SIM_DIR)/cells.v: tests/cell_models.py $(KIT_LIBERTY)
	python3 tests/cell_models.py --flow-home $(FLOW_HOME) -o $@

# A netlist is written again when its database is newer. The database is
# not a prerequisite, so that make never runs the layout flow for it.
define write_sim_netlist
	@mkdir -p $(@D)
	@test -f $(1) || { echo "$(1) does not exist"; exit 1; }
	@if [ ! -f $@ ] || [ $(1) -nt $@ ] || [ tools/write_netlist.tcl -nt $@ ]; then \
	    echo "writing $@ from $(1)"; \
	    DB=$(1) NETLIST=$@.part $(PNR) tools/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	        || { tail -20 $(@:.v=.log); rm -f $@.part; exit 1; }; \
	    mv $@.part $@; \
	fi
endef

$(SIM_DIR)/vdiv_lane_%.v: FORCE
	$(call write_sim_netlist,$(LANE)/$*.odb)
$(SIM_DIR)/vdiv_top_%.v: FORCE
	$(call write_sim_netlist,$(TOP)/$*.odb)

sim-cells: $(CELL_MODELS)
	SIM="$(NETLIST_SIM)" python3 tests/run_cell_check.py --models $(CELL_MODELS) --work $(SIM_DIR)/cell_check

sim-scan-lane: $(CELL_MODELS) $(LANE_SIM_NETLIST)
	SIM="$(NETLIST_SIM)" python3 tests/run_scan_shift.py --level lane --models $(CELL_MODELS) \
	    --lane-netlist $(LANE_SIM_NETLIST) $(if $(LANE_CHAIN_REPORT),--lane-report $(LANE_CHAIN_REPORT)) \
	    $(if $(SCAN_MUTATION),--mutate $(SCAN_MUTATION)) --work $(SIM_DIR)/scan_lane

sim-scan-top: $(CELL_MODELS) $(LANE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	SIM="$(NETLIST_SIM)" python3 tests/run_scan_shift.py --level top --models $(CELL_MODELS) \
	    --lane-netlist $(LANE_SIM_NETLIST) $(if $(LANE_CHAIN_REPORT),--lane-report $(LANE_CHAIN_REPORT)) \
	    --top-netlist $(TOP_SIM_NETLIST) $(if $(TOP_CHAIN_REPORT),--top-report $(TOP_CHAIN_REPORT)) \
	    $(if $(SCAN_MUTATION),--mutate $(SCAN_MUTATION)) --work $(SIM_DIR)/scan_top

sim-bist-top: $(CELL_MODELS) $(LANE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	SIM="$(NETLIST_SIM)" python3 tests/run_bist.py --models $(CELL_MODELS) \
	    --lane-netlist $(LANE_SIM_NETLIST) --top-netlist $(TOP_SIM_NETLIST) --rtl rtl \
	    $(addprefix --case ,$(BIST_CASES)) --work $(SIM_DIR)/bist_top

sim-xcheck-top: $(CELL_MODELS) $(LANE_SIM_NETLIST) $(TOP_SIM_NETLIST)
	SIM="$(NETLIST_SIM)" python3 tests/run_xcheck.py --models $(CELL_MODELS) \
	    --run synthesized $(SYNTH_LANE_NETLIST) $(SYNTH_TOP_NETLIST) \
	    --run $(TOP_SIM_STAGE) $(LANE_SIM_NETLIST) $(TOP_SIM_NETLIST) --rtl rtl \
	    $(if $(XCHECK_FORCE),--force-x $(XCHECK_FORCE)) --work $(SIM_DIR)/xcheck_top

# Every step runs, and the last line counts the steps passed and failed.
sim-netlists:
	@passed=0; failed=0; \
	for step in $(SIM_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Release run
# ============================================================================

# make signoff builds both levels to GDS, runs the sign-off command whole on
# the lane and then on the top, each into its own folder, and then the
# project's own scripts on the final netlists and layouts. A level counts as
# passed only on SIGNOFF PASS. Every step runs, and the last line counts the
# steps passed and failed. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-layout signoff-lane signoff-top sim-netlists flat-timing check-flat-rejects \
                 check-layout-lane check-layout-top check-spare-rejects check-size-rejects \
                 check-setup-floor check-setup-floor-rejects check-power check-power-rejects \
                 check-scan-branches check-scan-branches-rejects check-floorplan-top check-floorplan-top-rejects \
                 check-handoff

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else echo "=== $$step failed"; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed$${failures:+ (failed:$$failures)}"; \
	test $$failed -eq 0

signoff-layout:
	$(MAKE) --no-print-directory layout

# The verdict is the command's last line.
signoff-lane signoff-top: signoff-%: $(DESIGNS)
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/vdiv_$*.toml $(SIGNOFF_GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/vdiv_$* 2>&1 | tee $(SIGNOFF_OUT)/vdiv_$*.log || true
	@verdict=$$(tail -n 1 $(SIGNOFF_OUT)/vdiv_$*.log); echo "vdiv_$*-$(GRADE): $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

# The pin and chain orders, BIST map and spare table in handoff/GRADE are
# regenerated from the grade's final layouts and must equal the committed
# ones.
HANDOFF_TABLES := handoff/$(GRADE)
HANDOFF_CHECK  := $(BUILD)/handoff_check

check-handoff:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	python3 flow/handoff.py --lane-def $(LANE)/6_final.def --top-def $(TOP)/6_final.def \
	    --lane-chains $(LANE)/reports/scan_chains.rpt --top-chains $(TOP)/reports/scan_chains.rpt \
	    --out $(HANDOFF_CHECK)
	diff -r $(HANDOFF_TABLES) $(HANDOFF_CHECK)

# ============================================================================
# Scan links across clock branches and the clock arrival by branch
# ============================================================================

# Every scan link between two clock branches passes a lockup latch on the
# launching branch's clock, and a link without one may capture at most
# SCAN_SKEW_BOUND_PS later than it launches, at FF (specification, section
# 8.1). Both levels are read with the FF parasitics of their sign-off runs.
SCAN_BRANCHES      ?= $(BUILD)/scan_branches
SCAN_SKEW_BOUND_PS ?= 7
CLOCK_BRANCHES     ?= $(BUILD)/clock_branches

scan_branches = LEVEL=$(1) DATABASE=$(2) SPEF=$(SIGNOFF_OUT)/vdiv_$(1)/parasitics/FF.spef \
    SDC=constraints/vdiv_$(1)_shift.sdc LANE_DIR=$(LANE) LANE_SPEF=$(SIGNOFF_OUT)/vdiv_lane/parasitics/FF.spef \
    BOUND_PS=$(SCAN_SKEW_BOUND_PS) REPORT=$(3).rpt TABLE=$(3).tsv $(PNR) tests/check_scan_branches.tcl > $(3).log 2>&1

# A copy of each level with one flop clocked from the root must fail on that
# flop's link.
define scan_branches_reject
	DATABASE=$(2) BAD_DATABASE=$(SCAN_BRANCHES)/rejects/vdiv_$(1).odb $(PNR) tests/make_bad_clock_link.tcl \
	    > $(SCAN_BRANCHES)/rejects/vdiv_$(1)_copy.log 2>&1 || { tail -5 $(SCAN_BRANCHES)/rejects/vdiv_$(1)_copy.log; exit 1; }
	! $(call scan_branches,$(1),$(SCAN_BRANCHES)/rejects/vdiv_$(1).odb,$(SCAN_BRANCHES)/rejects/vdiv_$(1))
	grep '^over: ' $(SCAN_BRANCHES)/rejects/vdiv_$(1).rpt | grep -F -f $(SCAN_BRANCHES)/rejects/vdiv_$(1).link
endef

clock_branches = LEVEL=$(1) CORNER=$(3) DATABASE=$(2) SPEF=$(SIGNOFF_OUT)/vdiv_$(1)/parasitics/$(3).spef \
    SDC=constraints/vdiv_$(1)_shift.sdc LANE_DIR=$(LANE) LANE_SPEF=$(SIGNOFF_OUT)/vdiv_lane/parasitics/$(3).spef \
    REPORT=$(CLOCK_BRANCHES)/vdiv_$(1)_$(3).rpt $(PNR) flow/report_clock_branches.tcl \
    > $(CLOCK_BRANCHES)/vdiv_$(1)_$(3).log 2>&1 || { tail -5 $(CLOCK_BRANCHES)/vdiv_$(1)_$(3).log; exit 1; }

.PHONY: check-scan-branches check-scan-branches-rejects clock-branches
check-scan-branches:
	@mkdir -p $(SCAN_BRANCHES)
	@status=0; \
	$(call scan_branches,lane,$(LANE)/6_final.odb,$(SCAN_BRANCHES)/vdiv_lane) || status=1; \
	echo "vdiv_lane-$(GRADE): $$(tail -n 1 $(SCAN_BRANCHES)/vdiv_lane.log)"; \
	$(call scan_branches,top,$(TOP)/6_final.odb,$(SCAN_BRANCHES)/vdiv_top) || status=1; \
	echo "vdiv_top-$(GRADE): $$(tail -n 1 $(SCAN_BRANCHES)/vdiv_top.log)"; \
	exit $$status

check-scan-branches-rejects:
	@mkdir -p $(SCAN_BRANCHES)/rejects
	$(call scan_branches_reject,lane,$(LANE)/6_final.odb)
	$(call scan_branches_reject,top,$(TOP)/6_final.odb)

clock-branches:
	@mkdir -p $(CLOCK_BRANCHES)
	$(call clock_branches,lane,$(LANE)/6_final.odb,FF)
	$(call clock_branches,lane,$(LANE)/6_final.odb,SS)
	$(call clock_branches,top,$(TOP)/6_final.odb,FF)
	$(call clock_branches,top,$(TOP)/6_final.odb,SS)

# Hold cells by class, latch borrowing at SS in each mode, and the top's
# instances by class
MEASURE_MODES := func capture bist shift
MEASURE_SPEF  ?= $(SIGNOFF_OUT)/vdiv_top/parasitics/SS.spef

.PHONY: top-measures check-measure-rejects
top-measures: $(TOP)/6_final.odb $(TOP)/6_final.def flow/report_hold_cells.tcl flow/report_latch_timing.tcl \
        flow/report_top_cells.py
	@mkdir -p $(TOP)/reports $(TOP)/logs
	BUILD_DIR=$(TOP) DATABASE=$(TOP)/6_final.odb CORNERS_SCRIPT=top_corners.tcl SDC_FILE=$(TOP_SDC) \
	    LANE_DIR=$(LANE) REPORT=$(TOP)/reports/hold_cells.rpt $(PNR) flow/report_hold_cells.tcl \
	    > $(TOP)/logs/hold_cells.log 2>&1 || { tail -20 $(TOP)/logs/hold_cells.log; exit 1; }
	for mode in $(MEASURE_MODES); do \
	    MODE=$$mode DATABASE=$(TOP)/6_final.odb LANE_DIR=$(LANE) SPEF_FILE=$(MEASURE_SPEF) \
	    REPORT=$(TOP)/reports/latch_timing_$$mode.rpt $(PNR) flow/report_latch_timing.tcl \
	        > $(TOP)/logs/latch_timing_$$mode.log 2>&1 || { tail -20 $(TOP)/logs/latch_timing_$$mode.log; exit 1; }; \
	done
	LATCH_RESULTS="$(foreach mode,$(MEASURE_MODES),$(TOP)/reports/latch_timing_$(mode).tsv)" \
	    REPORT=$(TOP)/reports/latch_timing.rpt $(PNR) flow/report_latch_timing.tcl
	python3 flow/report_top_cells.py --top $(TOP)/6_final.def --lane-lef $(LANE)/vdiv_lane.lef \
	    > $(TOP)/reports/top_cells.rpt
	cat $(TOP)/reports/hold_cells.rpt $(TOP)/reports/latch_timing.rpt $(TOP)/reports/top_cells.rpt

# The top's hold at FF as the ECO repairs it against flat timing's, by
# class. Each ECO mode extracts before it repairs, so a mode's database is
# read with the next mode's parasitics.
HOLD_COMPARE       ?= $(BUILD)/hold_compare
HOLD_COMPARE_PAIRS ?= shift:func func:capture

.PHONY: hold-compare hold-compare-rejects
hold-compare: flow/compare_hold_flow.tcl flow/compare_hold_flat.tcl flow/compare_hold.py
	@mkdir -p $(HOLD_COMPARE)
	for pair in $(HOLD_COMPARE_PAIRS); do \
	    mode=$${pair%:*}; next=$${pair#*:}; \
	    MODE=$$mode DATABASE=$(TOP)/5_3_eco_$$mode.odb SPEF=$(TOP)/5_3_eco_$$next.spef LANE_DIR=$(LANE) \
	    OUT=$(HOLD_COMPARE)/flow_$$mode.tsv $(PNR) flow/compare_hold_flow.tcl \
	        > $(HOLD_COMPARE)/flow_$$mode.log 2>&1 || { tail -5 $(HOLD_COMPARE)/flow_$$mode.log; exit 1; }; \
	    MODE=$$mode OUT=$(HOLD_COMPARE)/flat_$$mode.tsv \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_PARASITICS)/FF.spef \
	    LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_PARASITICS)/FF.spef \
	        $(FLAT_STA) flow/compare_hold_flat.tcl > $(HOLD_COMPARE)/flat_$$mode.log 2>&1 \
	        || { tail -5 $(HOLD_COMPARE)/flat_$$mode.log; exit 1; }; \
	    python3 flow/compare_hold.py --flow $(HOLD_COMPARE)/flow_$$mode.tsv --flat $(HOLD_COMPARE)/flat_$$mode.tsv \
	        --out $(HOLD_COMPARE)/hold_compare_$$mode.rpt || exit 1; \
	done

hold-compare-rejects:
	@mkdir -p $(HOLD_COMPARE)/rejects
	! python3 flow/compare_hold.py --flow tests/cases/hold_compare_flow.tsv --flat tests/cases/hold_compare_flat.tsv \
	    > $(HOLD_COMPARE)/rejects/tables.log 2>&1
	grep "flow endpoints are not in" $(HOLD_COMPARE)/rejects/tables.log
	grep "no endpoint compared in class lane_input" $(HOLD_COMPARE)/rejects/tables.log
	! MODE=func DATABASE=$(TOP)/5_3_eco_func.odb SPEF=$(FLAT_LANE_PARASITICS)/FF.spef LANE_DIR=$(LANE) \
	    OUT=$(HOLD_COMPARE)/rejects/flow_func.tsv $(PNR) flow/compare_hold_flow.tcl \
	    > $(HOLD_COMPARE)/rejects/flow_func.log 2>&1
	grep "does not fit" $(HOLD_COMPARE)/rejects/flow_func.log

MEASURE_REJECT := $(BUILD)/measure_reject

check-measure-rejects:
	@mkdir -p $(MEASURE_REJECT)
	! MODE=func DATABASE=$(TOP)/6_final.odb LANE_DIR=$(LANE) SPEF_FILE=$(SIGNOFF_OUT)/vdiv_lane/parasitics/SS.spef \
	    REPORT=$(MEASURE_REJECT)/latch_timing_func.rpt $(PNR) flow/report_latch_timing.tcl \
	    > $(MEASURE_REJECT)/latch_timing_func.log 2>&1
	grep "loaded drivers bare" $(MEASURE_REJECT)/latch_timing_func.log
	! LATCH_RESULTS=tests/cases/bad_latch_results.tsv REPORT=$(MEASURE_REJECT)/latch_timing.rpt \
	    $(PNR) flow/report_latch_timing.tcl > $(MEASURE_REJECT)/latch_results.log 2>&1
	grep "gives no worst_registers" $(MEASURE_REJECT)/latch_results.log
	! python3 flow/report_top_cells.py --top tests/cases/bad_lane_layout.def --lane-lef $(LANE)/vdiv_lane.lef \
	    > $(MEASURE_REJECT)/top_cells.rpt 2> $(MEASURE_REJECT)/top_cells.log
	grep "places no lane" $(MEASURE_REJECT)/top_cells.log

# ============================================================================
# Flat timing and layout checks
# ============================================================================

# Sign-off times the top with the lane's Liberty view in place of its
# netlist. Flat timing reads the final netlists and parasitics of both levels
# from their sign-off runs and times each mode at SS and FF, one corner in
# each session of the timer. The sessions run one after another on four
# threads. A session that fails does not stop the others, and the table at the
# end judges them all.
FLAT                 ?= $(BUILD)/flat
FLAT_STA             ?= sta -no_init -no_splash -threads 4 -exit
FLAT_MODES           ?= func shift capture bist
FLAT_CORNERS         ?= SS FF
FLAT_LANE_RUN        ?= $(SIGNOFF_OUT)/vdiv_lane
FLAT_TOP_RUN         ?= $(SIGNOFF_OUT)/vdiv_top
FLAT_LANE_NETLIST    ?= $(FLAT_LANE_RUN)/layout/final.v
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_LANE_PARASITICS ?= $(FLAT_LANE_RUN)/parasitics
FLAT_TOP_PARASITICS  ?= $(FLAT_TOP_RUN)/parasitics
FLAT_SESSIONS        := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)/$(corner)))

# The layout checks read the routed DEFs as they stand, and never start the
# layout flow. The lane's clock insertion comes from flat timing at SS.
LAYOUT_CHECK         := python3 tests/check_layout.py
LANE_LAYOUT_DEF      ?= $(LANE)/6_final.def
TOP_LAYOUT_DEF       ?= $(TOP)/6_final.def
FLAT_CLOCK_REPORT    ?= $(FLAT)/func/SS/clock.tsv
BAD_LAYOUTS          := $(BUILD)/bad_layouts

.PHONY: flat-timing check-flat-rejects check-layout-lane check-layout-top check-layout-rejects check-spare-rejects

flat-timing:
	@mkdir -p $(FLAT)
	@for session in $(FLAT_SESSIONS); do \
	    mode=$$(basename $$(dirname $$session)); corner=$$(basename $$session); \
	    mkdir -p $$session; rm -f $$session/summary.tsv; \
	    echo "flat timing: $$mode at $$corner"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$session PLATFORM_DIR=$(PLATFORM_DIR) \
	    LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    LANE_SPEF=$(FLAT_LANE_PARASITICS)/$$corner.spef TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef \
	        $(FLAT_STA) tests/flat_timing.tcl > $$session/sta.log 2>&1 \
	        || echo "flat timing: $$mode at $$corner failed, see $$session/sta.log"; \
	done
	FLAT_RESULTS="$(FLAT_SESSIONS)" $(FLAT_STA) tests/flat_timing.tcl | tee $(FLAT)/flat_timing.rpt

# One session with floors above any layout's slack must fail.
FLAT_REJECT := $(BUILD)/flat_reject

check-flat-rejects:
	@mkdir -p $(FLAT_REJECT)/func/FF
	! FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(FLAT_REJECT)/func/FF PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLAT_HOLD_FLOOR_PS=1000 FLAT_SETUP_FLOOR_PS=1000 \
	    LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    LANE_SPEF=$(FLAT_LANE_PARASITICS)/FF.spef TOP_SPEF=$(FLAT_TOP_PARASITICS)/FF.spef \
	        $(FLAT_STA) tests/flat_timing.tcl > $(FLAT_REJECT)/func/FF/sta.log 2>&1
	grep -P '^hold\t.*\tFAIL$$' $(FLAT_REJECT)/func/FF/summary.tsv
	grep -P '^reg_setup\t.*\tFAIL$$' $(FLAT_REJECT)/func/FF/summary.tsv
	grep -P '^lane7_operand_hold\t.*\tFAIL$$' $(FLAT_REJECT)/func/FF/summary.tsv
	grep -P '^issue_hold\t.*\tFAIL$$' $(FLAT_REJECT)/func/FF/summary.tsv

check-layout-lane:
	@mkdir -p $(FLAT)
	$(LAYOUT_CHECK) --lane $(LANE_LAYOUT_DEF) --clock-report $(FLAT_CLOCK_REPORT) \
	    | tee $(FLAT)/layout_check_lane.rpt

check-layout-top:
	@mkdir -p $(FLAT)
	$(LAYOUT_CHECK) --lane $(LANE_LAYOUT_DEF) --top $(TOP_LAYOUT_DEF) --lane-lef $(LANE)/vdiv_lane.lef \
	    | tee $(FLAT)/layout_check_top.rpt

# A small stitched lane and a clock table that miss every target
check-layout-rejects:
	$(LAYOUT_CHECK) --lane tests/cases/bad_lane_layout.def --clock-report tests/cases/bad_lane_clock.tsv \
	    --expect-fail lane.slvt_share --expect-fail lane.chain_lengths --expect-fail lane.scan_links \
	    --expect-fail lane.clock_insertion --expect-fail lane.instances

# A copy of the routed lane without one spare module, at a corner of the
# grid, since an interior module's neighbours still reach every cell
check-spare-rejects:
	python3 tests/make_bad_layouts.py $(LANE_LAYOUT_DEF) $(BAD_LAYOUTS)
	$(LAYOUT_CHECK) --lane $(BAD_LAYOUTS)/spare_missing.def --expect-fail lane.spares --expect-fail lane.spare_reach

# The unit's instance ceiling, lowered below the released layouts' count
check-size-rejects:
	$(LAYOUT_CHECK) --lane $(LANE_LAYOUT_DEF) --top $(TOP_LAYOUT_DEF) --lane-lef $(LANE)/vdiv_lane.lef \
	    --unit-ceiling 250000 --expect-fail unit.instance_ceiling

# ============================================================================
# Logic power
# ============================================================================

# Each level's logic power at the workload (power_mw less macro_power_mw)
# from its whole sign-off run, at most 90% of revision 2.0's as read
# (runs/power_2_0.rst). At the top the macros are the lanes at their own
# run's power, so the bound holds the top's own cells.
LANE_LOGIC_POWER_MAX := 6.771
TOP_LOGIC_POWER_MAX  := 6.905

.PHONY: check-power check-power-rejects
check-power:
	@status=0; \
	python3 tests/check_power.py $(SIGNOFF_OUT)/vdiv_lane/report.json --name vdiv_lane-$(GRADE) \
	    --max-mw $(LANE_LOGIC_POWER_MAX) || status=1; \
	python3 tests/check_power.py $(SIGNOFF_OUT)/vdiv_top/report.json --name vdiv_top-$(GRADE) \
	    --max-mw $(TOP_LOGIC_POWER_MAX) || status=1; \
	exit $$status

# Setup at SS of at least 30 ps at flip-flops, macros, outputs and clock-gate
# enables, from each level's sign-off timing tables, in func, capture and
# bist. The scan entry latches borrow and are reported apart. The reject
# case holds the grant path of revision 3.0's first top (+14.7 ps).
.PHONY: check-setup-floor check-setup-floor-rejects
check-setup-floor:
	@status=0; \
	python3 tests/check_setup_floor.py $(SIGNOFF_OUT)/vdiv_lane --name vdiv_lane-$(GRADE) || status=1; \
	python3 tests/check_setup_floor.py $(SIGNOFF_OUT)/vdiv_top --name vdiv_top-$(GRADE) || status=1; \
	exit $$status

check-setup-floor-rejects:
	python3 tests/check_setup_floor.py tests/cases/setup_floor_miss --name wb_gnt-14.7ps --expect-fail | tail -1

# Revision 2.0's top figures must miss the top's bound.
check-power-rejects:
	python3 tests/check_power.py tests/cases/power_over_bound.json --name revision-2.0-top \
	    --max-mw $(TOP_LOGIC_POWER_MAX) --expect-fail

# Idle power: the regport run of the unit's bench holds no element in flight
# from after reset until its traffic starts (first operand beat at 1,026.9 ns
# at 1.111 ns). check-idle-window proves the window so on the RTL, with a
# monitor bound beside the unchanged bench, and its reject case takes a
# window that reaches into the traffic. power-idle runs each level's power
# check on that window, from a configuration generated from the level's own;
# the top charges each lane at the lane's idle figure.
IDLE_RUN     := test=regport
IDLE_FROM_NS := 200
IDLE_TO_NS   := 1000
IDLE_BAD_TO_NS := 1100
IDLE_SOURCES  = $(shell python3 -c "import json; d = json.load(open('designs/vdiv_top.json')); \
                  print(' '.join(d['files'] + d['bench']['files']))")
IDLE_SIM      = $(SIM) +incdir+rtl tb/models/kit_cells.v tb/models/fakeregfile_128x64.v $(IDLE_SOURCES) \
                  tests/idle_monitor.sv --top vdiv_tb +$(IDLE_RUN) +period_ns=$(PERIOD_NS)
PERIOD_NS     = $(shell python3 -c "import json; d = json.load(open('$(BUILD)/designs/vdiv_top.json')); \
                  print([c for c in d['clocks'] if c['port'] == 'clk'][0]['period_ns'])")

.PHONY: check-idle-window check-idle-window-rejects power-idle
check-idle-window: $(DESIGNS)
	$(IDLE_SIM) +idle_from_ns=$(IDLE_FROM_NS) +idle_to_ns=$(IDLE_TO_NS) 2>&1 | grep -v '^note' | tail -6; \
	test $${PIPESTATUS[0]} -eq 0

check-idle-window-rejects: $(DESIGNS)
	@if $(IDLE_SIM) +idle_from_ns=$(IDLE_FROM_NS) +idle_to_ns=$(IDLE_BAD_TO_NS) > $(BUILD)/idle_reject.log 2>&1; then \
	    echo "FAIL: a window to $(IDLE_BAD_TO_NS) ns, into the traffic, was taken as idle"; exit 1; \
	else grep 'idle_monitor: window' $(BUILD)/idle_reject.log | tail -1; \
	    echo "PASS: a window to $(IDLE_BAD_TO_NS) ns, into the traffic, is refused"; fi

# The idle power runs of one checkout: $(1) is the checkout, $(2) its build
# folder relative to it, $(3) the prefix of the breakdown reports. The lane
# runs first, and the top charges each lane at the lane's idle figure.
define idle_power
	@mkdir -p $(1)/$(2)/idle $(1)/$(2)/signoff $(BUILD)/power
	cd $(1) && python3 $(CURDIR)/flow/idle_config.py signoff/vdiv_lane.toml $(2)/idle/vdiv_lane_idle.toml \
	    --run $(IDLE_RUN) --from-ns $(IDLE_FROM_NS) --to-ns $(IDLE_TO_NS)
	cd $(1) && $(SIGNOFF) run $(2)/idle/vdiv_lane_idle.toml $(SIGNOFF_GRADE) --only power -j $(SIGNOFF_CORES) \
	    --out $(2)/signoff/idle_vdiv_lane 2>&1 | tee $(2)/signoff/idle_vdiv_lane.log
	cd $(1) && python3 $(CURDIR)/flow/idle_config.py signoff/vdiv_top.toml $(2)/idle/vdiv_top_idle.toml \
	    --run $(IDLE_RUN) --from-ns $(IDLE_FROM_NS) --to-ns $(IDLE_TO_NS) \
	    --lane-report $(2)/signoff/idle_vdiv_lane/report.json
	cd $(1) && $(SIGNOFF) run $(2)/idle/vdiv_top_idle.toml $(SIGNOFF_GRADE) --only power -j $(SIGNOFF_CORES) \
	    --out $(2)/signoff/idle_vdiv_top 2>&1 | tee $(2)/signoff/idle_vdiv_top.log
	python3 flow/power_figures.py $(1)/$(2)/signoff/idle_vdiv_lane/report.json \
	    $(1)/$(2)/signoff/idle_vdiv_top/report.json
	python3 flow/power_breakdown.py $(1)/$(2)/signoff/idle_vdiv_lane --level lane \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --out $(BUILD)/power/$(3)idle_vdiv_lane.rpt
	python3 flow/power_breakdown.py $(1)/$(2)/signoff/idle_vdiv_top --level top \
	    --liberty-dir $(PLATFORM_DIR)/lib/NLDM --out $(BUILD)/power/$(3)idle_vdiv_top.rpt
endef

power-idle: $(DESIGNS) flow/idle_config.py
	$(MAKE) --no-print-directory layout
	$(call idle_power,$(CURDIR),$(BUILD),)

# Idle power of revision 2.0, the base of revision 3.0's saving. A clone of
# its commit, in the build folder, builds its layouts with its own Makefile.
# The window is proved on its RTL and bench with the same monitor, and the
# same generated configurations then read each level's power on it, as
# power-idle does. The commit's lock is not needed, since only the power
# check runs.
BASE_COMMIT := 3dda369
BASE_REPO   := $(BUILD)/base_$(BASE_COMMIT)
BASE_SIM     = cd $(BASE_REPO) && $(SIM) +incdir+rtl tb/models/kit_cells.v tb/models/fakeregfile_128x64.v \
                 $$(python3 -c "import json; d = json.load(open('designs/vdiv_top.json')); \
                 print(' '.join(d['files'] + d['bench']['files']))") \
                 $(CURDIR)/tests/idle_monitor.sv --top vdiv_tb +$(IDLE_RUN) +period_ns=$(PERIOD_NS)

.PHONY: power-idle-base
power-idle-base: $(DESIGNS) flow/idle_config.py
	@if [ ! -d $(BASE_REPO)/.git ]; then git clone -q --no-checkout $(CURDIR) $(BASE_REPO); fi
	git -C $(BASE_REPO) checkout -q --force $(BASE_COMMIT)
	$(MAKE) --no-print-directory -C $(BASE_REPO) GRADE=$(GRADE) layout $(patsubst $(BUILD)/%,build/$(GRADE)/%,$(DESIGNS))
	$(BASE_SIM) +idle_from_ns=$(IDLE_FROM_NS) +idle_to_ns=$(IDLE_TO_NS) 2>&1 | grep -v '^note' | tail -6; \
	test $${PIPESTATUS[0]} -eq 0
	$(call idle_power,$(CURDIR)/$(BASE_REPO),build/$(GRADE),base_)

# Power at the workload by unit and cell role, from each level's run
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/power
	python3 flow/power_breakdown.py $(SIGNOFF_OUT)/vdiv_lane --level lane --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	    --out $(BUILD)/power/vdiv_lane.rpt
	python3 flow/power_breakdown.py $(SIGNOFF_OUT)/vdiv_top --level top --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	    --out $(BUILD)/power/vdiv_top.rpt

# ============================================================================
# Hand-off
# ============================================================================

# The pin orders, chain orders, BIST map and spare table of each grade are
# committed in handoff/GRADE with their generator. The views for chip integration are collected under
# build/handoff/, since netlists, layouts and parasitics are not committed.
HANDOFF_VIEWS := $(BUILD)/handoff

.PHONY: handoff handoff-views

handoff: $(LANE)/6_final.def $(TOP)/6_final.def flow/handoff.py
	python3 flow/handoff.py --lane-def $(LANE)/6_final.def --top-def $(TOP)/6_final.def \
	    --lane-chains $(LANE)/reports/scan_chains.rpt --top-chains $(TOP)/reports/scan_chains.rpt \
	    --out $(HANDOFF_TABLES)

HANDOFF_TAGS      := ss tt ff
HANDOFF_LANE_SPEF := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_VIEWS)/vdiv_lane_$(tag).spef)
HANDOFF_TOP_SPEF  := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_VIEWS)/vdiv_top_$(tag).spef)
LANE_VIEW_FILES   := $(LANE)/vdiv_lane.lef $(foreach tag,$(HANDOFF_TAGS),$(LANE)/vdiv_lane_$(tag).lib)
TOP_VIEW_FILES    := $(TOP)/vdiv_top.lef $(foreach tag,$(HANDOFF_TAGS),$(TOP)/vdiv_top_$(tag).lib)

# Parasitics of each level's final database, one file a corner
define parasitics
	@mkdir -p $(HANDOFF_VIEWS)
	BUILD_DIR=$(1) CORNER_TAGS="$(HANDOFF_TAGS)" SPEF_STEM=$(HANDOFF_VIEWS)/$(2) \
	    $(PNR) flow/parasitics.tcl > $(1)/logs/parasitics.log 2>&1 \
	    || { tail -20 $(1)/logs/parasitics.log; exit 1; }
endef

$(LANE)/parasitics.sum: $(LANE)/6_final.odb flow/parasitics.tcl FORCE
	$(stamp)
$(HANDOFF_LANE_SPEF) &: $(LANE)/parasitics.sum
	$(call parasitics,$(LANE),vdiv_lane)

$(TOP)/parasitics.sum: $(TOP)/6_final.odb flow/parasitics.tcl FORCE
	$(stamp)
$(HANDOFF_TOP_SPEF) &: $(TOP)/parasitics.sum
	$(call parasitics,$(TOP),vdiv_top)

# The top's abstract, and its models in the functional mode, each corner's
# from a session of its own with the lanes' view of that corner
TOP_CORNER_TAGS := slow:ss typical:tt fast:ff
TOP_VIEW_SDC    := constraints/vdiv_top_func.sdc

$(TOP)/views.sum: $(TOP)/6_final.odb $(HANDOFF_TOP_SPEF) $(filter %.lib,$(LANE_VIEW_FILES)) flow/top_views.tcl \
                  flow/checks.tcl $(TOP_VIEW_SDC) constraints/vdiv_top.sdc constraints/grade.tcl FORCE
	$(stamp)
$(TOP_VIEW_FILES) &: $(TOP)/views.sum
	for pair in $(TOP_CORNER_TAGS); do \
	    corner=$${pair%:*}; tag=$${pair#*:}; \
	    abstract=$$([ $$corner = slow ] && echo ABSTRACT=$(TOP)/vdiv_top.lef); \
	    env BUILD_DIR=$(TOP) LANE_DIR=$(LANE) SDC_FILE=$(TOP_VIEW_SDC) CORNER=$$corner CORNER_TAG=$$tag \
	        SPEF_FILE=$(HANDOFF_VIEWS)/vdiv_top_$$tag.spef $$abstract \
	        $(PNR) flow/top_views.tcl > $(TOP)/logs/top_views_$$tag.log 2>&1 \
	        || { tail -20 $(TOP)/logs/top_views_$$tag.log; exit 1; }; \
	done

# The constraints of every mode, with the budgets' reference pins resolved
# on the final databases at SS
HANDOFF_MODES    := func shift capture bist
HANDOFF_LANE_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/vdiv_lane_$(mode).sdc)
HANDOFF_TOP_SDC  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/vdiv_top_$(mode).sdc)

$(HANDOFF_LANE_SDC): $(HANDOFF_VIEWS)/vdiv_lane_%.sdc: constraints/vdiv_lane_%.sdc constraints/vdiv_lane.sdc constraints/grade.tcl \
                     $(HANDOFF_LANE_SPEF) flow/mode_sdc.tcl
	BUILD_DIR=$(LANE) SPEF_FILE=$(HANDOFF_VIEWS)/vdiv_lane_ss.spef SDC_FILE=$< SDC_OUT=$@ \
	    $(PNR) flow/mode_sdc.tcl > $(LANE)/logs/mode_sdc_$*.log 2>&1 \
	    || { tail -20 $(LANE)/logs/mode_sdc_$*.log; exit 1; }

$(HANDOFF_TOP_SDC): $(HANDOFF_VIEWS)/vdiv_top_%.sdc: constraints/vdiv_top_%.sdc constraints/vdiv_top.sdc constraints/grade.tcl \
                    $(HANDOFF_TOP_SPEF) $(LANE)/vdiv_lane_ss.lib flow/mode_sdc.tcl
	BUILD_DIR=$(TOP) SPEF_FILE=$(HANDOFF_VIEWS)/vdiv_top_ss.spef SDC_FILE=$< SDC_OUT=$@ \
	    LANE_VIEW=$(LANE)/vdiv_lane_ss.lib \
	    $(PNR) flow/mode_sdc.tcl > $(TOP)/logs/mode_sdc_$*.log 2>&1 \
	    || { tail -20 $(TOP)/logs/mode_sdc_$*.log; exit 1; }

handoff-views: handoff $(LANE)/6_final.gds $(TOP)/6_final.gds $(LANE_VIEW_FILES) $(TOP_VIEW_FILES) \
               $(HANDOFF_LANE_SPEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_LANE_SDC) $(HANDOFF_TOP_SDC) \
               $(LANE)/6_final.odb $(LANE)/6_final.def $(TOP)/6_final.odb $(TOP)/6_final.def
	mkdir -p $(HANDOFF_VIEWS)
	cp $(LANE)/6_final.odb $(HANDOFF_VIEWS)/vdiv_lane.odb
	cp $(LANE)/6_final.def $(HANDOFF_VIEWS)/vdiv_lane.def
	cp $(LANE)/6_final.gds $(HANDOFF_VIEWS)/vdiv_lane.gds
	cp $(LANE)/6_final.v $(HANDOFF_VIEWS)/vdiv_lane.v
	cp $(LANE_VIEW_FILES) $(HANDOFF_VIEWS)/
	cp $(TOP)/6_final.odb $(HANDOFF_VIEWS)/vdiv_top.odb
	cp $(TOP)/6_final.def $(HANDOFF_VIEWS)/vdiv_top.def
	cp $(TOP)/6_final.gds $(HANDOFF_VIEWS)/vdiv_top.gds
	cp $(TOP)/6_final.v $(HANDOFF_VIEWS)/vdiv_top.v
	cp $(TOP_VIEW_FILES) $(HANDOFF_VIEWS)/
	cp $(HANDOFF_TABLES)/*.csv $(HANDOFF_VIEWS)/
	ls -l $(HANDOFF_VIEWS)
