# Goldfield-ACL build

.DEFAULT_GOAL := place

# Levels that the layout flow builds (the top's own include adds the top),
# the levels that sign-off judges, and those with a floorplan target check
LEVELS := acl_slice
SIGNOFF_LEVELS := acl_slice goldfield_acl
TARGET_LEVELS := acl_slice

# Sources and flow constraints of each level
RTL_acl_slice := rtl/acl_pkg.sv rtl/acl_sram.sv rtl/acl_clock_gate.sv $(sort $(wildcard rtl/acl_slice*.sv))
SDC_acl_slice := constraints/acl_slice_func.sdc
DONT_USE_acl_slice := DFFASRHQNx1*
CHECK_STAGE_acl_slice := route

include tools/flow.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/top.mk
FLAT_TOP_STAGE ?= final
-include tools/flat.mk
-include tools/handoff.mk
include mk/floorplan.mk
include mk/coverage.mk
include mk/ir.mk
include mk/sram.mk

# Checks of every level's last stage
$(foreach level,$(LEVELS),$(eval $(call LEVEL_CHECKS,$(level))))

# Scan shift through the routed netlists
scan-shift-acl_slice: acl_slice-final
scan-shift-goldfield_acl: goldfield_acl-final

# The top is built around the slice's views
ifneq ($(filter goldfield_acl,$(LEVELS)),)
goldfield_acl-synth: acl_slice-views
endif

# Sign-off configurations, and the layout that the early checks read: the placed DEF, else the synthesized netlist
SIGNOFF_DIR ?= signoff
early_input = $(if $(filter $(1),$(LEVELS)),build/$(1)/$(1)_placed.def,build/synth_$(1)/$(1).v)

.PHONY: synth floorplan place equiv targets signoff ci clean acl_slice-budgets picture bump-sources own-checks own-timing-checks vt-share vt-share-cases \
  floorplan-check-routed
synth: $(addsuffix -synth,$(LEVELS))
floorplan: $(addsuffix -floorplan,$(LEVELS))
place: $(addsuffix -place,$(LEVELS))
equiv: $(addsuffix -equiv,$(LEVELS))
targets: $(addsuffix -targets,$(TARGET_LEVELS))

# Sign-off of every level, one run at a time, then the checks of the routed levels that the sign-off command
# does not make: budgets, scan shift, floorplan, flat timing and the clock tree across both levels
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# Every level's run and the own checks run whatever an earlier one gives, and the target fails if any failed
signoff: $(addsuffix -final,$(LEVELS))
	@failed=0; \
	$(foreach level,$(SIGNOFF_LEVELS),signoff run $(SIGNOFF_DIR)/$(level).toml $(SIGNOFF_ARGS) --out build/signoff/$(level) || failed=1;) \
	$(MAKE) -k own-checks || failed=1; \
	exit $$failed

# The timing checks read sign-off's parasitics, which price the clock tree's wire higher than the router's
SIGNOFF_SPEFS = TOP_SPEF_SS=build/signoff/goldfield_acl/parasitics/SS.spef TOP_SPEF_FF=build/signoff/goldfield_acl/parasitics/FF.spef \
  SLICE_SPEF_SS=build/signoff/acl_slice/parasitics/SS.spef SLICE_SPEF_FF=build/signoff/acl_slice/parasitics/FF.spef

# Each check is a prerequisite of its own, so that make -k runs every one of them whatever another gives
own-checks: goldfield_acl-final acl_slice-budgets scan-shift-acl_slice scan-shift-goldfield_acl floorplan-check-routed ir-grid vt-share \
  own-timing-checks

own-timing-checks: goldfield_acl-final
	$(MAKE) -k flat-timing clock-report htree-report $(SIGNOFF_SPEFS)

floorplan-check-routed: goldfield_acl-final
	$(MAKE) floorplan-check-top FLOORPLAN_TOP_NEEDS= \
	  FLOORPLAN_TOP_DEF=build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.def

# Continuous integration, one target a level so that make -k runs them all
sources-%:
	signoff run $(SIGNOFF_DIR)/$*.toml -j 8 --only lock,design,bench,mutants --out build/signoff/$*.ci

early-%: place
	signoff run $(SIGNOFF_DIR)/$*.toml -j 8 --early $(call early_input,$*) --out build/signoff/$*.early

# Bump feed points of the top's drop analysis, from the die that the slice outline gives
bump-sources: build/acl_slice/views/acl_slice.lef
	python3 scripts/bump_sources.py --die $$(tclsh flow/goldfield_acl/outline.tcl $< | cut -d' ' -f3,4) \
	  --out signoff/goldfield_acl_bumps.toml

# Layout picture of the routed top with its M6 and M7 wiring, committed as doc/images/goldfield_acl_routed.png
picture: goldfield_acl-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.def \
	  PICTURE_LEFS=build/acl_slice/views/acl_slice.lef PICTURE_OUT=doc/images/goldfield_acl_routed.png \
	  PICTURE_LAYERS="M6 M7" PICTURE_WIDTH=900 openroad -no_init -exit scripts/picture.tcl

# Budgets that sign-off does not measure, on the routed slice
acl_slice-budgets: acl_slice-views
	@tclsh scripts/check_budgets.tcl acl_slice $(call REPORTS,acl_slice)/route_summary.txt signoff/pending \
	  build/acl_slice/views/acl_slice_slow.lib

ci: $(addprefix sources-,$(SIGNOFF_LEVELS)) $(addprefix coverage-,$(SIGNOFF_LEVELS)) bench-xcheck $(addsuffix -flow-check,$(LEVELS)) equiv \
  $(addprefix early-,$(SIGNOFF_LEVELS)) targets acl_slice-budgets scan-shift-acl_slice floorplan-check floorplan-check-cases \
  ir-grid-cases sram-view-cases slice-budget-view-cases

clean:
	rm -rf build/handoff $(SRAM_VIEW_DIR) $(foreach level,$(LEVELS),build/$(level) build/synth_$(level) build/signoff/$(level) build/signoff/$(level).*)

# SLVT share of each routed level, which the specification holds to 28% at each level
VT_SHARE = python3 scripts/check_vt_share.py --limit 28 \
  --lefs $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
vt-share: goldfield_acl-final
	@failed=0; \
	$(VT_SHARE) --def build/acl_slice/results/asap7/acl_slice/base/6_final.def --macros fakeram_256x$(SLOTS) || failed=1; \
	$(VT_SHARE) --def build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.def --macros acl_slice || failed=1; \
	exit $$failed

# Show the share check refusing a cut DEF and a share over its limit
vt-share-cases: acl_slice-final
	@mkdir -p build/vt_share_cases; failed=0; \
	head -c 2000 build/acl_slice/results/asap7/acl_slice/base/6_final.def > build/vt_share_cases/cut.def; \
	if python3 scripts/check_vt_share.py --def build/vt_share_cases/cut.def --limit 28; then \
	  echo "case cut: FAIL (accepted)"; failed=1; else echo "case cut: ok (refused)"; fi; \
	if python3 scripts/check_vt_share.py --def build/acl_slice/results/asap7/acl_slice/base/6_final.def \
	  --macros fakeram_256x$(SLOTS) --limit 10; then echo "case over_limit: FAIL (accepted)"; failed=1; \
	else echo "case over_limit: ok (refused)"; fi; \
	exit $$failed
