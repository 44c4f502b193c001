# Top level steps

LEVELS += goldfield_acl

# Sources, constraints and kept modules
# The slice is hardened on its own, so its RTL stays out and its timing view stands in for it. Each unit is
# synthesized on its own, because a flat netlist left the stations' 4-to-1 rule merge 159 ps short at
# placement, against 6 ps to spare with the units kept.
TOP_RTL := $(filter-out rtl/acl_slice%.sv rtl/acl_sram.sv,\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/goldfield_acl.json"))["files"]))'))
TOP_SDC := constraints/goldfield_acl_func.sdc
TOP_KEEP := acl_port_in acl_port_out acl_spine acl_station acl_executor acl_ahb_regs acl_reset_sync
TOP_THREADS ?= 4
TOP_DIR := $(BUILD_DIR)/goldfield_acl
TOP_SYNTH := $(TOP_DIR)/synth
TOP_DEF := $(TOP_DIR)/goldfield_acl_placed.def
TOP_NETLIST := $(TOP_DIR)/goldfield_acl_placed.v
TOP_SIGNOFF ?= signoff/goldfield_acl.toml

# Slice views from the slice flow
SLICE_VIEWS ?= $(BUILD_DIR)/acl_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/acl_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/acl_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/acl_slice_fast.lib

# The top's synthesis, layout and ECO read the slow view with each port's setup arc (inputs) or delay (outputs)
# raised by the setup slack that the slice alone keeps at that port against its budget, so that they time the top
# against the port budgets themselves (specification, section Budgets, Slice ports). The slacks come from the slice
# alone at SS on the router's extraction, in sta as flat timing measures them. Sign-off and the hand-off keep the
# slice's own views.
SLICE_LIB_FLOW ?= $(SLICE_VIEWS)/acl_slice_slow_budget.lib
SLICE_BUDGET_DIR = $(SLICE_VIEWS)/budget_ss
SLICE_BUDGET_SLACKS = $(SLICE_BUDGET_DIR)/port_slacks.txt
SLICE_BUDGET_VIEW = python3 scripts/slice_budget_view.py --least-pins 400

# The kit's SS libraries, then the slice's view in place of the SRAM
TOP_SYNTH_LIBS := $(filter-out %/fakeram_256x$(SLOTS).lib,$(SYNTH_LIBS)) $(SLICE_LIB_FLOW)

# Level checks
# The equivalence check reads the top's RTL with the slice as a black box of the slice's own ports, written from
# its RTL, because the check's libraries are those of the slice level. Both clocks are listed, and the slices'
# scan inputs are cut on both sides, because the layout puts pipeline flops in front of them.
TOP_BOX := $(TOP_DIR)/acl_slice_box.sv
RTL_goldfield_acl := $(TOP_RTL) $(TOP_BOX)
SYNTH_DIR_goldfield_acl := $(TOP_SYNTH)
goldfield_acl-equiv: private export EQUIV_CLOCKS := clk ahb_hclk
goldfield_acl-equiv: private export EQUIV_BOXES := acl_slice
goldfield_acl-equiv: $(TOP_BOX)

$(TOP_BOX): rtl/acl_slice.sv
	@mkdir -p $(@D)
	@{ echo "// Match slice as a black box"; echo "(* blackbox *)"; sed -n '/^module acl_slice/,/^);/p' $<; \
	  echo "endmodule"; } > $@
	@grep -q "^);" $@ || { echo "top: no port list of acl_slice in $<" >&2; rm -f $@; exit 1; }

# The stock flow at four threads, with the slice's views
# High effort took the worst path outside the slice chains from -52 to -5 ps at placement, for 4 s more.
TOP_ORFS = $(call ORFS,goldfield_acl) NUM_CORES=$(TOP_THREADS) PNR_EFFORT=high SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB_SLOW=$(SLICE_LIB_FLOW) SLICE_LIB_FAST=$(SLICE_LIB_FAST)
TOP_RESULTS = $(call RESULTS,goldfield_acl)
TOP_LOGS = $(BUILD_DIR)/goldfield_acl/logs/asap7/goldfield_acl/base

# The slice alone's port slacks for the budget view
slice-budget-slacks: acl_slice-views
	@$(STAGE_RUN) slice-budget-slacks $(SLICE_VIEWS)/budget.stamp $(SLICE_BUDGET_SLACKS) \
	  -- $(call RESULTS,acl_slice)/6_final.v $(call RESULTS,acl_slice)/6_final.spef constraints/acl_slice_func.sdc \
	     scripts/flat_timing.tcl $(FLAT_SRAM_LIB) -- \
	  $(MAKE) --no-print-directory slice-budget-slacks-session

slice-budget-slacks-session: FLAT_RUN = $(FLAT_STA)
slice-budget-slacks-session:
	@$(call FLAT_SESSION,func,ss,slacks,$(SLICE_BUDGET_DIR),alone,SLICE_SPEF=$(call RESULTS,acl_slice)/6_final.spef)

goldfield_acl-synth: slice-budget-slacks
	@mkdir -p $(TOP_SYNTH)
	@$(SLICE_BUDGET_VIEW) --view $(SLICE_LIB_SLOW) --slacks $(SLICE_BUDGET_SLACKS) --out $(SLICE_LIB_FLOW).new && \
	  mv $(SLICE_LIB_FLOW).new $(SLICE_LIB_FLOW)
	@$(STAGE_RUN) goldfield_acl-synth $(TOP_SYNTH)/stamp $(TOP_SYNTH)/goldfield_acl.v \
	  -- $(TOP_RTL) tools/synth.tcl $(TOP_SDC) $(SLICE_LIB_FLOW) -- \
	  bash -o pipefail -c 'SYNTH_TOP=goldfield_acl SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(TOP_THREADS) \
	    SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_KEEP="$(TOP_KEEP)" \
	    $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(TOP_SYNTH)/synth.log'
	@grep -E "FLOW-040|FLOW-044" $(TOP_SYNTH)/synth.log || true

goldfield_acl-floorplan: goldfield_acl-synth
	@$(STAGE_RUN) goldfield_acl-floorplan $(TOP_DIR)/floorplan.stamp $(TOP_RESULTS)/2_floorplan.odb \
	  -- $(TOP_SYNTH)/goldfield_acl.v $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_FLOW) $(SLICE_LIB_FAST) \
	     $(wildcard flow/goldfield_acl/*) $(wildcard flow/common/*) -- \
	  bash -o pipefail -c 'mkdir -p $(TOP_RESULTS) && \
	    cp $(TOP_SYNTH)/goldfield_acl.v $(TOP_RESULTS)/1_2_yosys.v && \
	    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
	    $(TOP_ORFS) do-1_synth && \
	    $(TOP_ORFS) do-floorplan'

goldfield_acl-place: goldfield_acl-floorplan
	@$(STAGE_RUN) goldfield_acl-place $(TOP_DIR)/place.stamp $(TOP_RESULTS)/3_place.odb $(TOP_DEF) $(TOP_NETLIST) \
	  $(TOP_DIR)/scan_chains.txt \
	  -- $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(wildcard flow/goldfield_acl/*) \
	     $(PLACE_HOOKS) -- \
	  bash -o pipefail -c '$(TOP_ORFS) do-place && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_9_report \
	      PLACED_DEF=$(TOP_DEF) PLACED_NETLIST=$(TOP_NETLIST) && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/goldfield_acl/placed.tcl RUN_LOG_NAME_STEM=3_9_placed'

# Clock tree, routing and the final layout with the slices merged in
TOP_STAGE_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(2)_summary \
  STAGE=$(1) STAGE_ODB=$(2).odb STAGE_SDC=$(2).sdc
# The ECO's scripts run only in the final stage
TOP_ECO_SCRIPTS := $(wildcard flow/goldfield_acl/eco_*)
TOP_STAGE_INPUTS := $(filter-out $(TOP_ECO_SCRIPTS),$(wildcard flow/goldfield_acl/*)) $(wildcard flow/common/*)
SLICE_REPORT := $(call REPORTS,acl_slice)/route_summary.txt
SLICE_GDS := $(call RESULTS,acl_slice)/6_final.gds

goldfield_acl-cts: goldfield_acl-place
	@$(STAGE_RUN) goldfield_acl-cts $(TOP_DIR)/cts.stamp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(SLICE_REPORT) $(TOP_STAGE_INPUTS) -- \
	  bash -o pipefail -c '$(TOP_ORFS) SLICE_CLOCK_REPORT=$(SLICE_REPORT) do-cts && \
	    $(call TOP_STAGE_REPORT,cts,4_cts) SLICE_CLOCK_REPORT=$(SLICE_REPORT)'

goldfield_acl-grt: goldfield_acl-cts
	@$(STAGE_RUN) goldfield_acl-grt $(TOP_DIR)/grt.stamp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc \
	  -- $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_STAGE_INPUTS) -- \
	  bash -o pipefail -c '$(TOP_ORFS) do-grt && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/goldfield_acl/port_balance.tcl RUN_LOG_NAME_STEM=5_1_port_balance && \
	    $(call TOP_STAGE_REPORT,grt,5_1_grt) SLICE_CLOCK_REPORT=$(SLICE_REPORT)'

goldfield_acl-route: goldfield_acl-grt
	@$(STAGE_RUN) goldfield_acl-route $(TOP_DIR)/route.stamp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  -- $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_STAGE_INPUTS) -- \
	  bash -o pipefail -c '$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(call TOP_STAGE_REPORT,route,5_route) SLICE_CLOCK_REPORT=$(SLICE_REPORT)'

goldfield_acl-final: goldfield_acl-route
	@$(STAGE_RUN) goldfield_acl-final $(TOP_DIR)/final.stamp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def \
	  $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  -- $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(SLICE_GDS) $(TOP_STAGE_INPUTS) $(TOP_ECO_INPUTS) -- \
	  bash -o pipefail -c '$(TOP_ORFS) SLICE_GDS=$(SLICE_GDS) do-6_1_fill do-6_1_fill.sdc && \
	    $(MAKE) --no-print-directory goldfield_acl-eco && \
	    $(TOP_ORFS) SLICE_GDS=$(SLICE_GDS) do-6_final.sdc do-6_report && $(TOP_ORFS) SLICE_GDS=$(SLICE_GDS) do-gds'

# Flavor-swap ECO on sign-off's parasitics, inside the final stage
# Each round also swaps the flavors of the H-tree's tap buffers to bring the taps together (eco_taps.tcl).
# The sign-off command extracts and times the routed top (slack and clocks only, so no sign-off), laypnr swaps
# the flavors of the port registers' clock chains and of the input paths' cells on those parasitics, and the
# database is written back before the final report and GDS. See flow/goldfield_acl/eco_clock.tcl.
# Each round extracts the layout that the round before left, so the second corrects what the first's linear model
# missed (the first left hold 5 ps short at FF at the sequencer inputs, run top-check-16).
TOP_ECO_ROUNDS ?= 3
TOP_ECO_ROUND ?= 1
TOP_ECO_DIR = $(TOP_DIR)/eco/round_$(TOP_ECO_ROUND)
TOP_ECO_CHECK = $(BUILD_DIR)/signoff/goldfield_acl.eco_$(TOP_ECO_ROUND)
TOP_ECO_SIGNOFF_THREADS ?= 8
# Slack kept at the input paths' registers: the sessions time each mode and corner as sign-off does, on its
# parasitics, so only the pin capacitance of a swapped cell is left unmodelled
TOP_ECO_SETUP_MARGIN ?= 1
TOP_ECO_HOLD_MARGIN ?= 1
# SLVT share that round 1 brings the top down to, taking cells with at least this much setup slack at SS to LVT
# while the worst setup slack stays at least the last figure (or what it was, if less). Most of the top's SLVT
# cells keep 50 to 150 ps at SS (run vt-classes-1), and with 150 ps the recovery ran out of cells at 28.7% on the
# second release 1.3 run's layout; the batches are judged on the paths' own floors, so 80 ps is enough.
TOP_ECO_RECOVER_PCT ?= 25
TOP_ECO_RECOVER_SLACK ?= 80
TOP_ECO_RECOVER_WNS ?= 20
# Port registers within this many ps of the mean, against the 35.45 of the specification's 5%
TOP_ECO_SKEW_AIM ?= 30
TOP_ECO_SDC_func := constraints/goldfield_acl_func.sdc
TOP_ECO_SDC_shift := constraints/goldfield_acl_shift.sdc
TOP_ECO_INPUTS = $(TOP_ECO_SCRIPTS) $(SLICE_LIB_FLOW) $(SLICE_VIEWS)/acl_slice_slow.lib $(SLICE_VIEWS)/acl_slice_typical.lib $(SLICE_VIEWS)/acl_slice_fast.lib \
  $(TOP_SIGNOFF) signoff/goldfield_acl.limits.toml $(TOP_ECO_SDC_func) $(TOP_ECO_SDC_shift)
TOP_ECO_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/goldfield_acl/$(1).tcl RUN_LOG_NAME_STEM=6_eco_$(TOP_ECO_ROUND)_$(2) \
  ECO_ODB=$(abspath $(TOP_RESULTS))/6_1_fill.odb ECO_OUT=$(abspath $(TOP_ECO_DIR)) \
  ECO_SPEF_DIR=$(abspath $(TOP_ECO_CHECK))/parasitics ECO_SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
  ECO_SLICE_SLOW=$(abspath $(SLICE_LIB_FLOW)) $(3) > /dev/null
TOP_ECO_SPEFS = $(addprefix $(TOP_ECO_CHECK)/parasitics/,SS.spef TT.spef FF.spef)
TOP_ECO_TABLES = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP_ECO_DIR)/ports_$(mode)_$(corner).txt))

goldfield_acl-eco:
	@rm -rf $(TOP_DIR)/eco
	@for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  echo "eco: round $$round"; $(MAKE) --no-print-directory goldfield_acl-eco-round TOP_ECO_ROUND=$$round || exit 1; done

goldfield_acl-eco-round:
	@rm -rf $(TOP_ECO_DIR) && mkdir -p $(TOP_ECO_DIR)
	@$(call TOP_ECO_RUN,eco_def,def,ECO_DEF=$(abspath $(TOP_ECO_DIR))/pre_eco.def)
	@sed -e 's#^def = .*#def = "$(TOP_ECO_DIR)/pre_eco.def"#' -e 's#^gds = "build/goldfield_acl/.*#gds = "$(TOP_ECO_DIR)/none.gds"#' \
	  $(TOP_SIGNOFF) > $(TOP_ECO_DIR)/pre_eco.toml
	@grep -q '^def = "$(TOP_ECO_DIR)/pre_eco.def"' $(TOP_ECO_DIR)/pre_eco.toml || { echo "eco: no def line in $(TOP_SIGNOFF)" >&2; exit 1; }
	@echo "eco: sign-off extraction and timing of the routed top"
	@signoff run $(TOP_ECO_DIR)/pre_eco.toml -j $(TOP_ECO_SIGNOFF_THREADS) --only slack,clocks --out $(TOP_ECO_CHECK) \
	  > $(TOP_ECO_DIR)/signoff.log 2>&1 || true
	@grep -E '^(FAIL|OPEN|PASS) ' $(TOP_ECO_DIR)/signoff.log || true
	@for spef in $(TOP_ECO_SPEFS); do test -s $$spef || { echo "eco: sign-off wrote no $$spef" >&2; exit 1; }; done
	@$(call TOP_ECO_RUN,eco_clock,clock,ECO_CORNERS="SS:slow TT:typical FF:fast" ECO_SDC=$(abspath $(TOP_ECO_SDC_func)))
	@$(call TOP_ECO_RUN,eco_taps,taps,ECO_CORNERS="SS:slow FF:fast" ECO_SDC=$(abspath $(TOP_ECO_SDC_func)))
	@grep '^eco taps' $(TOP_LOGS)/6_eco_$(TOP_ECO_ROUND)_taps.log
	@pids=""; for mode in func shift; do for corner in SS:slow TT:typical FF:fast; do \
	  ( $(call TOP_ECO_RUN,eco_ports,ports_$${mode}_$${corner%%:*},ECO_CORNERS=$$corner ECO_MODE=$$mode \
	    ECO_SDC=$(CURDIR)/constraints/goldfield_acl_$$mode.sdc NUM_CORES=2) ) & \
	  pids="$$pids $$!"; done; done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  for table in $(TOP_ECO_TABLES); do test -s $$table || { echo "eco: no table $$table" >&2; failed=1; }; done; \
	  exit $$failed
	@OMP_NUM_THREADS=$(TOP_THREADS) OPENBLAS_NUM_THREADS=$(TOP_THREADS) python3 flow/goldfield_acl/eco_plan.py \
	  --registers $(TOP_ECO_DIR)/registers.txt --chains $(TOP_ECO_DIR)/chains.txt --skew-aim $(TOP_ECO_SKEW_AIM) \
	  --setup-margin $(TOP_ECO_SETUP_MARGIN) --hold-margin $(TOP_ECO_HOLD_MARGIN) --swaps $(TOP_ECO_DIR)/clock.swaps \
	  --remove $(TOP_ECO_DIR)/clock.remove --port-swaps $(TOP_ECO_DIR)/ports.swaps $(TOP_ECO_TABLES) \
	  > $(TOP_ECO_DIR)/plan.txt; status=$$?; cat $(TOP_ECO_DIR)/plan.txt; exit $$status
	@$(call TOP_ECO_RUN,eco_apply,apply,ECO_CORNERS=SS:slow ECO_SDC=$(abspath $(TOP_ECO_SDC_func)) \
	  ECO_SWAPS="$(abspath $(TOP_ECO_DIR))/clock.swaps $(abspath $(TOP_ECO_DIR))/ports.swaps $(abspath $(TOP_ECO_DIR))/taps.swaps" \
	  ECO_REMOVE=$(abspath $(TOP_ECO_DIR))/clock.remove ECO_WRITE=$(abspath $(TOP_RESULTS))/6_1_fill.odb)
	@grep '^eco apply' $(TOP_LOGS)/6_eco_$(TOP_ECO_ROUND)_apply.log
	@if [ $(TOP_ECO_ROUND) = 1 ]; then \
	  $(call TOP_ECO_RUN,eco_recover,recover,ECO_CORNERS=SS:slow ECO_SDC=$(abspath $(TOP_ECO_SDC_func)) \
	    ECO_RECOVER_PCT=$(TOP_ECO_RECOVER_PCT) ECO_RECOVER_SLACK=$(TOP_ECO_RECOVER_SLACK) \
	    ECO_RECOVER_WNS=$(TOP_ECO_RECOVER_WNS) ECO_WRITE=$(abspath $(TOP_RESULTS))/6_1_fill.odb) && \
	  grep '^eco recover' $(TOP_LOGS)/6_eco_1_recover.log; fi

# Constraints and taps before routing
goldfield_acl-early: goldfield_acl-place
	signoff run $(TOP_SIGNOFF) -j $(TOP_THREADS) --early $(TOP_DEF) --out $(BUILD_DIR)/signoff/goldfield_acl.early

.PHONY: slice-budget-slacks slice-budget-slacks-session slice-budget-view-cases goldfield_acl-synth goldfield_acl-floorplan goldfield_acl-place goldfield_acl-cts goldfield_acl-grt \
  goldfield_acl-route goldfield_acl-final goldfield_acl-eco goldfield_acl-eco-round goldfield_acl-early

# Show the budget view's writer refusing a file that is no library, one that never closes, a slack file with an
# unparsed line and one that names a port without an arc
slice-budget-view-cases: acl_slice-views
	@failed=0; cases=$(SLICE_VIEWS)/budget_cases; mkdir -p $$cases; \
	printf '# port setup_slack_ps hold_slack_ps\ncmp_valid 10.0 20.0\n' > $$cases/good.txt; \
	printf '# port setup_slack_ps hold_slack_ps\ncmp_valid ten 20.0\n' > $$cases/unparsed.txt; \
	printf '# port setup_slack_ps hold_slack_ps\nno_such_port 10.0 20.0\n' > $$cases/no_arc.txt; \
	echo "cell (x) {}" > $$cases/not_a_library.lib; head -n 4000 $(SLICE_LIB_SLOW) > $$cases/truncated.lib; \
	for name in not_a_library:good truncated:good slow:unparsed slow:no_arc; do \
	  view=$${name%%:*}; slacks=$${name#*:}; \
	  if [ $$view = slow ]; then view=$(SLICE_LIB_SLOW); else view=$$cases/$$view.lib; fi; \
	  if python3 scripts/slice_budget_view.py --view $$view --slacks $$cases/$$slacks.txt --out $$cases/out.lib; then \
	    echo "case $$name: FAIL (accepted)"; failed=1; else echo "case $$name: ok (refused)"; fi; \
	done; \
	exit $$failed
