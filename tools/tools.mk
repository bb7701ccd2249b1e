# ============================================================================
# tools.mk -- tool commands, synthesis and equivalence rules
# ============================================================================

# Lane gate netlist
#   SYNTH_LANE_NETLIST
# Top gate netlist, lane as black box
#   SYNTH_TOP_NETLIST
# Router, one OpenROAD script
#   $(PNR) flow/SCRIPT.tcl
# Four-state simulator, and its form for gate netlists
#   $(SIM) -f FILES.f --top TOP --seed N
#   $(SIM_NETLIST)
# Equivalence checker, one job file
#   $(EQUIV) --config JOB.yaml
# Placed lane against its RTL
#   make equiv-lane

# ============================================================================
# Tools
# ============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck
TOOL_THREADS ?= 4

PNR   := $(LAYPNR) -exit -no_splash -threads $(TOOL_THREADS)
SIM   := $(POPPY) sim

# Repair on extracted wires after detailed routing, sourced by route stages
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl

# Hold repair pads no end that already meets its margin
export HOLD_REPAIR_ARGS := -hold_missed_only

# Gate netlists run without delays, on the pinned thread count
SIM_NETLIST := $(SIM) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) -nospecify
EQUIV := $(EQCHECK)

export FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Synthesis
# ============================================================================

SYNTH     := $(GATESYN) tools/synth.tcl threads=$(TOOL_THREADS)
SYNTH_RTL := $(sort $(wildcard rtl/*.v rtl/*.vh))

SYNTH_LANE_SDC     ?= constraints/vdiv_lane_flow.sdc
SYNTH_TOP_SDC      ?= constraints/vdiv_top_flow.sdc
SYNTH_LANE_NETLIST ?= $(BUILD)/vdiv_lane/synth.v
SYNTH_TOP_NETLIST  ?= $(BUILD)/vdiv_top/synth.v

# $(call synth_stamp,WORDS) writes the checksums of the rule's inputs and the
# synthesis words. The file is rewritten only when that text changes, so the
# netlist is built again when an input's content changes, not its date.
define synth_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(SYNTH) $(1)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

# $(call synthesize,WORDS,SDC,COMMON_SDC) builds one level, with its log and a
# copy of the constraints beside the netlist. The SDC sources its common files
# from its own folder, so they are copied too.
define synthesize
	rm -rf $@ $(@D)/synth_stages
	$(SYNTH) $(1) out=$(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cp $(2) $(@D)/synth.sdc
	cp $(3) $(@D)/
endef

LANE_SYNTH_WORDS := top=vdiv_lane sdc=$(SYNTH_LANE_SDC) rtl=rtl
TOP_SYNTH_WORDS  := top=vdiv_top sdc=$(SYNTH_TOP_SDC) rtl=rtl

$(BUILD)/vdiv_lane/synth.sum: $(SYNTH_RTL) $(SYNTH_LANE_SDC) constraints/vdiv_lane.sdc constraints/grade.tcl tools/synth.tcl FORCE
	$(call synth_stamp,$(LANE_SYNTH_WORDS))
$(BUILD)/vdiv_lane/synth.v: $(BUILD)/vdiv_lane/synth.sum
	$(call synthesize,$(LANE_SYNTH_WORDS),$(SYNTH_LANE_SDC),constraints/vdiv_lane.sdc constraints/grade.tcl)

$(BUILD)/vdiv_top/synth.sum: $(SYNTH_RTL) $(SYNTH_TOP_SDC) constraints/vdiv_top.sdc constraints/grade.tcl tools/synth.tcl FORCE
	$(call synth_stamp,$(TOP_SYNTH_WORDS))
$(BUILD)/vdiv_top/synth.v: $(BUILD)/vdiv_top/synth.sum
	$(call synthesize,$(TOP_SYNTH_WORDS),$(SYNTH_TOP_SDC),constraints/vdiv_top.sdc constraints/grade.tcl)

.PHONY: synth synth-lane synth-top FORCE
synth: synth-lane synth-top
synth-lane: $(BUILD)/vdiv_lane/synth.v
synth-top: $(BUILD)/vdiv_top/synth.v
FORCE:

# ============================================================================
# Equivalence of the placed lane
# ============================================================================

EQUIV_LANE_DB  ?= $(BUILD)/vdiv_lane/3_place.odb
EQUIV_LANE_DIR ?= $(BUILD)/vdiv_lane/equiv
EQUIV_BUDGET_S ?= 3600

empty :=
space := $(empty) $(empty)
comma := ,

# Layout may size cells into any flavour of the slow corner.
EQUIV_LIBS := $(sort $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_* $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_*)) \
              $(KIT_LIB)/fakeregfile_128x64.lib

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/. The RTL has no scan
# chain, so scan_en is held at 0 and the scan outputs are taken off both
# sides.
$(EQUIV_LANE_DIR)/equiv.pass: $(EQUIV_LANE_DB) $(BUILD)/vdiv_lane/synth.v tools/equiv_netlist.tcl
	rm -rf $(@D)
	mkdir -p $(@D)/in
	PLACED_DB=$(EQUIV_LANE_DB) NETLIST=$(@D)/in/placed.v \
	    $(PNR) tools/equiv_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(GATESYN) ref --top vdiv_lane $(addprefix --lib ,$(EQUIV_LIBS)) -I rtl --remove-port scan_out \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(filter %.v,$(SYNTH_RTL)) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	cp -r $(BUILD)/vdiv_lane/synth_stages $(@D)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vdiv_lane'"; \
	  echo "verilog_design2_top: 'vdiv_lane'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > equiv.out 2>&1 || { tail -5 equiv.out; exit 1; }
	grep Verdict $(@D)/equiv.out
	touch $@

.PHONY: equiv-lane
equiv-lane: $(EQUIV_LANE_DIR)/equiv.pass
