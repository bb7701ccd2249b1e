# ============================================================================
# Makefile -- VDIV layout by level and stage
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Tool commands, netlists and synthesis rules
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

# ============================================================================
# Settings
# ============================================================================

FLOW_HOME           ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS      := 4

BUILD ?= build
LANE  := $(BUILD)/vdiv_lane
TOP   := $(BUILD)/vdiv_top

LANE_SDC        ?= constraints/vdiv_lane_flow.sdc
LANE_REPORT_SDC ?= constraints/vdiv_lane_func.sdc
TOP_SDC         ?= constraints/vdiv_top_flow.sdc
TOP_REPORT_SDC  ?= constraints/vdiv_top_func.sdc

LANE_CONSTRAINTS := $(LANE_SDC) $(LANE_REPORT_SDC) constraints/vdiv_lane.sdc
TOP_CONSTRAINTS  := $(TOP_SDC) $(TOP_REPORT_SDC) constraints/vdiv_top.sdc

COMMON := flow/kit.tcl flow/checks.tcl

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

$(LANE)/3_1_global_place.sum: $(LANE)/2_scan.odb flow/lane_global_place.tcl $(LANE_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(LANE)/3_1_global_place.odb: $(LANE)/3_1_global_place.sum
	$(call layout,flow/lane_global_place.tcl,SDC_FILE=$(LANE_SDC))

$(LANE)/3_place.sum: $(LANE)/3_1_global_place.odb flow/lane_place.tcl $(LANE_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(LANE)/3_place.odb: $(LANE)/3_place.sum
	$(call layout,flow/lane_place.tcl,SDC_FILE=$(LANE_SDC) REPORT_SDC_FILE=$(LANE_REPORT_SDC))

$(LANE)/views.sum: $(LANE)/3_place.odb flow/lane_views.tcl $(LANE_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(LANE)/vdiv_lane.lef $(LANE)/vdiv_lane_ss.lib &: $(LANE)/views.sum
	$(call layout,flow/lane_views.tcl,SDC_FILE=$(LANE_SDC))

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

$(TOP)/3_1_global_place.sum: $(TOP)/2_scan.odb $(LANE_VIEWS) flow/top_global_place.tcl $(TOP_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(TOP)/3_1_global_place.odb: $(TOP)/3_1_global_place.sum
	$(call layout,flow/top_global_place.tcl,SDC_FILE=$(TOP_SDC) LANE_DIR=$(LANE))

$(TOP)/3_place.sum: $(TOP)/3_1_global_place.odb $(LANE_VIEWS) flow/top_place.tcl $(TOP_CONSTRAINTS) $(COMMON) FORCE
	$(stamp)
$(TOP)/3_place.odb: $(TOP)/3_place.sum
	$(call layout,flow/top_place.tcl,SDC_FILE=$(TOP_SDC) REPORT_SDC_FILE=$(TOP_REPORT_SDC) LANE_DIR=$(LANE))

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

$(TOP)/3_place.png: $(TOP)/3_place.odb $(LANE)/vdiv_lane.lef flow/picture.tcl flow/picture_palette.py
	$(call picture,$(TOP)/3_place.def,BLOCK_LEF=$(LANE)/vdiv_lane.lef)

# ============================================================================
# Targets
# ============================================================================

.PHONY: lane-floorplan lane-scan lane-global-place lane-place lane-views lane-picture
lane-floorplan:    $(LANE)/1_floorplan.odb
lane-scan:         $(LANE)/2_scan.odb
lane-global-place: $(LANE)/3_1_global_place.odb
lane-place:        $(LANE)/3_place.odb
lane-views:        $(LANE_VIEWS)
lane-picture:      $(LANE)/3_place.png

.PHONY: top-floorplan top-scan top-global-place top-place top-picture
top-floorplan:     $(TOP)/1_floorplan.odb
top-scan:          $(TOP)/2_scan.odb
top-global-place:  $(TOP)/3_1_global_place.odb
top-place:         $(TOP)/3_place.odb
top-picture:       $(TOP)/3_place.png

.PHONY: place ci-place clean-layout
place: lane-place top-place

# Checks of the global placement stop the flow on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected
# supply.
ci-place: lane-global-place

clean-layout:
	rm -rf $(LANE)/[0-9]_* $(LANE)/views.sum $(LANE_VIEWS) $(LANE)/reports $(LANE)/logs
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

.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-rejects

check-floorplan-lane: $(LANE)/3_1_global_place.odb
	$(FLOORPLAN_CHECK) --lane $(LANE)/3_1_global_place.def \
	    | tee $(LANE)/reports/3_1_floorplan_check.rpt

check-floorplan-top: $(TOP)/3_place.odb $(LANE)/3_place.odb $(LANE_VIEWS)
	$(FLOORPLAN_CHECK) --lane $(LANE)/3_place.def --top $(TOP)/3_place.def \
	    --lane-lef $(LANE)/vdiv_lane.lef | tee $(TOP)/reports/3_floorplan_check.rpt

check-floorplan-rejects: $(LANE)/3_1_global_place.odb
	python3 tests/make_bad_floorplans.py $(LANE)/3_1_global_place.def $(BAD_FLOORPLANS)
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/pin_east.def        --expect-fail lane.pins_north
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/bank_unmirrored.def --expect-fail lane.bank_orientation
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/no_m6_band.def      --expect-fail lane.m6_band
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/flop_unscanned.def  --expect-fail lane.scan_flops
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/m7_wire.def         --expect-fail lane.layers_used
	$(FLOORPLAN_CHECK) --lane $(BAD_FLOORPLANS)/truncated.def       --expect-fail lane.def

# ============================================================================
# Tests
# ============================================================================

# make test is what continuous integration runs: the reference model, the
# exhaustive selection-table test, the unit benches, the sign-off command's
# function checks at both levels, the lane through global placement with its
# own checks and the equivalence proof of that netlist, the early sign-off of
# both levels, and the floorplan targets.
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT   := $(BUILD)/signoff
CI_CHECKS     ?= lock,design,bench,mutants

.PHONY: test test-docs test-model test-units test-function test-early test-equiv

TEST_STEPS := test-docs test-model test-units test-function ci-place test-equiv \
              check-floorplan-lane check-floorplan-rejects test-early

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

test-function:
	$(SIGNOFF) run signoff/vdiv_top.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/ci_vdiv_top
	$(SIGNOFF) run signoff/vdiv_lane.toml --only $(CI_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/ci_vdiv_lane

test-equiv:
	$(MAKE) equiv-lane EQUIV_LANE_DB=$(LANE)/3_1_global_place.odb EQUIV_LANE_DIR=$(LANE)/equiv_global_place

test-early: ci-place $(SYNTH_TOP_NETLIST)
	$(SIGNOFF) run signoff/vdiv_lane.toml --early $(LANE)/3_1_global_place.def -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/early_vdiv_lane
	$(SIGNOFF) run signoff/vdiv_top.toml --early $(SYNTH_TOP_NETLIST) -j $(SIGNOFF_CORES) \
	    --out $(SIGNOFF_OUT)/early_vdiv_top
