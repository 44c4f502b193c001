# Synthesis, layout and equivalence commands

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

SYNTH_EXE    := /usr/local/bin/gatesyn
PNR_EXE      := /usr/local/bin/laypnr
EQUIV_EXE    := /usr/local/bin/eqcheck
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 8
BUILD_DIR    := $(CURDIR)/build
STAGE_RUN    := $(CURDIR)/flow/common/stage.sh
SIGNOFF_SDC  := /opt/signoff

# SS libraries for synthesis, LVT first so that flops come out LVT, macros last
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOTS       := $(shell sed -n 's/.*int SLOTS = \([0-9]*\);.*/\1/p' rtl/acl_pkg.sv)
SYNTH_LIBS  := $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(KIT_LIB_DIR)/fakeram_256x$(SLOTS).lib

# Flops must have a scan twin and be LVT; the kit's small cells crowd the routing
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# The stock flow, driven stage by stage with the router's executable
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/$(1) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME)
FLOORPLAN_HOOKS := $(addprefix flow/common/,dont_use.tcl scan.tcl scan_swap.tcl write_floorplan.tcl)
PLACE_HOOKS     := $(addprefix flow/common/,dont_use.tcl scan.tcl scan_stitch.tcl scan_enable_tree.tcl repair_place.tcl report_place.tcl)
CTS_HOOKS       := $(addprefix flow/common/,dont_use.tcl scan.tcl repair_cts.tcl report_stage.tcl clock_gate_swap.tcl)
ROUTE_HOOKS     := $(addprefix flow/common/,dont_use.tcl repair_route.tcl report_stage.tcl)
RESULTS = $(BUILD_DIR)/$(1)/results/asap7/$(1)/base
LOGS    = $(BUILD_DIR)/$(1)/logs/asap7/$(1)/base
REPORTS = $(BUILD_DIR)/$(1)/reports/asap7/$(1)/base

# Report of a stage after the tree: $(1) the level, $(2) the stage, $(3) its results
STAGE_REPORT = $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(3)_summary \
  STAGE=$(2) STAGE_ODB=$(3).odb STAGE_SDC=$(3).sdc

# Views come from the routed layout, or from the placed one where VIEW_STAGE_LEVEL is place
VIEW_STAGE = $(or $(VIEW_STAGE_$(1)),final)
VIEW_ODB_place = 3_place.odb
VIEW_ODB_final = 6_final.odb

# Rules of one level: $(1) is its name, RTL_$(1) its sources, SDC_$(1) its flow constraints
define LEVEL_FLOW

$(1)-synth:
	@$(STAGE_RUN) $(1)-synth $(BUILD_DIR)/synth_$(1)/stamp $(BUILD_DIR)/synth_$(1)/$(1).v \
	  -- $(RTL_$(1)) tools/synth.tcl $(SDC_$(1)) -- \
	  bash -o pipefail -c 'SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD_DIR)/synth_$(1) SYNTH_THREADS=$(FLOW_THREADS) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(DONT_USE_$(1))" \
	    SYNTH_FILES="$(RTL_$(1))" SYNTH_SDC=$(SDC_$(1)) SYNTH_KEEP="$(KEEP_$(1))" \
	    $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(BUILD_DIR)/synth_$(1)/synth.log'
	@grep -E "FLOW-040|FLOW-044" $(BUILD_DIR)/synth_$(1)/synth.log || true

$(1)-floorplan: $(1)-synth
	@$(STAGE_RUN) $(1)-floorplan $(BUILD_DIR)/$(1)/floorplan.stamp $(call RESULTS,$(1))/2_floorplan.odb \
	  -- $(BUILD_DIR)/synth_$(1)/$(1).v $(SDC_$(1)) $(wildcard flow/$(1)/*) $(FLOORPLAN_HOOKS) -- \
	  bash -o pipefail -c 'mkdir -p $(call RESULTS,$(1)) && \
	    cp $(BUILD_DIR)/synth_$(1)/$(1).v $(call RESULTS,$(1))/1_2_yosys.v && \
	    cp $(SDC_$(1)) $(call RESULTS,$(1))/1_2_yosys.sdc && \
	    $(call ORFS,$(1)) do-1_synth && \
	    $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/outline.tcl RUN_LOG_NAME_STEM=2_0_outline && \
	    $(call ORFS,$(1)) do-floorplan'

$(1)-place: $(1)-floorplan
	@$(STAGE_RUN) $(1)-place $(BUILD_DIR)/$(1)/place.stamp $(call RESULTS,$(1))/3_place.odb \
	  $(BUILD_DIR)/$(1)/$(1)_placed.def $(BUILD_DIR)/$(1)/$(1)_placed.v \
	  -- $(call RESULTS,$(1))/2_floorplan.odb $(call RESULTS,$(1))/2_floorplan.sdc flow/$(1)/config.mk $(PLACE_HOOKS) -- \
	  bash -o pipefail -c '$(call ORFS,$(1)) do-place && \
	    $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_9_report \
	      PLACED_DEF=$(BUILD_DIR)/$(1)/$(1)_placed.def PLACED_NETLIST=$(BUILD_DIR)/$(1)/$(1)_placed.v'

$(1)-cts: $(1)-place
	@$(STAGE_RUN) $(1)-cts $(BUILD_DIR)/$(1)/cts.stamp $(call RESULTS,$(1))/4_cts.odb $(call RESULTS,$(1))/4_cts.sdc \
	  -- $(call RESULTS,$(1))/3_place.odb $(call RESULTS,$(1))/3_place.sdc $(SDC_$(1)) $(wildcard flow/$(1)/*) $(CTS_HOOKS) -- \
	  bash -o pipefail -c '$(call ORFS,$(1)) do-cts && $(call STAGE_REPORT,$(1),cts,4_cts)'

$(1)-grt: $(1)-cts
	@$(STAGE_RUN) $(1)-grt $(BUILD_DIR)/$(1)/grt.stamp $(call RESULTS,$(1))/5_1_grt.odb $(call RESULTS,$(1))/5_1_grt.sdc \
	  -- $(call RESULTS,$(1))/4_cts.odb $(call RESULTS,$(1))/4_cts.sdc $(wildcard flow/$(1)/*) $(ROUTE_HOOKS) -- \
	  bash -o pipefail -c '$(call ORFS,$(1)) do-grt && $(call STAGE_REPORT,$(1),grt,5_1_grt)'

$(1)-route: $(1)-grt
	@$(STAGE_RUN) $(1)-route $(BUILD_DIR)/$(1)/route.stamp $(call RESULTS,$(1))/5_route.odb $(call RESULTS,$(1))/5_route.sdc \
	  -- $(call RESULTS,$(1))/5_1_grt.odb $(call RESULTS,$(1))/5_1_grt.sdc $(wildcard flow/$(1)/*) $(ROUTE_HOOKS) -- \
	  bash -o pipefail -c '$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(call STAGE_REPORT,$(1),route,5_route)'

$(1)-final: $(1)-route
	@$(STAGE_RUN) $(1)-final $(BUILD_DIR)/$(1)/final.stamp $(call RESULTS,$(1))/6_final.odb \
	  $(call RESULTS,$(1))/6_final.def $(call RESULTS,$(1))/6_final.gds \
	  -- $(call RESULTS,$(1))/5_route.odb $(call RESULTS,$(1))/5_route.sdc $(wildcard flow/$(1)/*) -- \
	  bash -o pipefail -c '$(call ORFS,$(1)) do-finish && $(call ORFS,$(1)) do-gds'

$(1)-views: $(1)-$(call VIEW_STAGE,$(1))
	@mkdir -p $(BUILD_DIR)/$(1)/views
	@grep -v set_driving_cell $(SDC_$(1)) > $(BUILD_DIR)/$(1)/views/$(1)_views.sdc
	@$(STAGE_RUN) $(1)-views $(BUILD_DIR)/$(1)/views/stamp $(BUILD_DIR)/$(1)/views/$(1).lef \
	  $(BUILD_DIR)/$(1)/views/$(1)_slow.lib $(BUILD_DIR)/$(1)/views/$(1)_typical.lib $(BUILD_DIR)/$(1)/views/$(1)_fast.lib \
	  -- $(call RESULTS,$(1))/$(VIEW_ODB_$(call VIEW_STAGE,$(1))) $(BUILD_DIR)/$(1)/views/$(1)_views.sdc flow/common/views.tcl -- \
	  bash -o pipefail -c 'for role in slow:WC typical:TC fast:BC; do \
	    $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=7_views_$$$${role%:*} \
	      CORNERS=$$$${role#*:} VIEW_ROLE=$$$${role%:*} VIEW_DIR=$(BUILD_DIR)/$(1)/views \
	      VIEW_ODB=$(VIEW_ODB_$(call VIEW_STAGE,$(1))) VIEW_SDC=$(BUILD_DIR)/$(1)/views/$(1)_views.sdc || exit 1; \
	  done'

$(1)-targets: $(1)-place
	@$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=targets_floorplan \
	  CHECK_DEF=$(BUILD_DIR)/$(1)/$(1)_floorplan.def CHECK_STAGE=floorplan | grep -E "^target:|passed,"
	@$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=targets_placed \
	  CHECK_DEF=$(BUILD_DIR)/$(1)/$(1)_placed.def CHECK_STAGE=placed | grep -E "^target:|passed,"

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-views $(1)-targets
endef

# Stage whose report the flow check reads: place, or route where CHECK_STAGE_LEVEL says so
CHECK_STAGE = $(or $(CHECK_STAGE_$(1)),place)
CHECK_SUMMARY_place = 3_place_summary.txt
CHECK_SUMMARY_route = route_summary.txt

# Last netlist of a level: the routed one where the flow check reads the route report
EQUIV_STAGE = $(if $(filter route,$(call CHECK_STAGE,$(1))),final,place)
EQUIV_NETLIST = $(if $(filter route,$(call CHECK_STAGE,$(1))),$(call RESULTS,$(1))/6_final.v,$(BUILD_DIR)/$(1)/$(1)_placed.v)

# Checks on the last stage of any level: $(1) is its name, RTL_$(1) its sources,
# SYNTH_DIR_$(1) its synthesis folder where that is not build/synth_$(1)
define LEVEL_CHECKS

$(1)-flow-check: $(1)-$(call CHECK_STAGE,$(1))
	@tclsh flow/common/flow_check.tcl $(1) $(call LOGS,$(1)) \
	  $(call REPORTS,$(1))/$(CHECK_SUMMARY_$(call CHECK_STAGE,$(1))) signoff/pending

$(1)-equiv: $(1)-$(call EQUIV_STAGE,$(1))
	@SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(FLOW_THREADS) tools/equiv.sh $(1) $(call EQUIV_NETLIST,$(1)) \
	  $(or $(SYNTH_DIR_$(1)),$(BUILD_DIR)/synth_$(1))/stages $(BUILD_DIR)/$(1)/equiv -- $(RTL_$(1))

.PHONY: $(1)-flow-check $(1)-equiv
endef

# Levels named before this include; the top brings its own flow
$(foreach level,$(LEVELS),$(eval $(call LEVEL_FLOW,$(level))))
