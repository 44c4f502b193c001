# Hand-off views

# Folder, threads and the stages brought up to date first
# With HANDOFF_NEEDS empty, the databases are taken as they stand, and the manifest says that their stages were
# not checked. Sessions run one at a time.
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_NEEDS   ?= acl_slice-views goldfield_acl-final
HANDOFF_OUT      = $(abspath $(HANDOFF_DIR))
HANDOFF_LOGS     = $(HANDOFF_OUT)/logs
HANDOFF_LEVELS  := acl_slice goldfield_acl
HANDOFF_ROLES   := slow typical fast
HANDOFF_RULES   := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNER_slow    := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast    := FF
HANDOFF_STAMP_acl_slice-final     := $(BUILD_DIR)/acl_slice/final.stamp
HANDOFF_STAMP_acl_slice-views     := $(BUILD_DIR)/acl_slice/views/stamp
HANDOFF_STAMP_goldfield_acl-final := $(TOP_DIR)/final.stamp

# Constraint files of each mode, as the sign-off configuration names them
HANDOFF_SDCS = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(sdc for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] for sdc in mode["sdc"]))' \
  $(SIGNOFF_DIR)/$(1).toml)

$(HANDOFF_LOGS):
	@mkdir -p $@

# Timing views of the top, one corner a session, and its abstract with the slow corner
# The top's flow loads only its slow and fast corners, so the typical one gets the kit's TT libraries here.
HANDOFF_TOP_SDC = $(HANDOFF_LOGS)/goldfield_acl_views.sdc
HANDOFF_TOP_LIBS_typical = 'TYPICAL_LIB_FILES=$(subst _SS_,_TT_,$(filter-out %/fakeram_256x$(SLOTS).lib,$(SYNTH_LIBS))) \
  $(SLICE_VIEWS)/acl_slice_typical.lib'

$(HANDOFF_TOP_SDC): $(TOP_SDC) | $(HANDOFF_LOGS)
	@grep -v set_driving_cell $< > $@

define HANDOFF_TOP_VIEW
handoff-goldfield_acl-$(1)-view: $(HANDOFF_NEEDS) $(HANDOFF_TOP_SDC)
	@$(STAGE_RUN) handoff-goldfield_acl-$(1)-view $(HANDOFF_LOGS)/goldfield_acl_$(1)_view.stamp \
	  $(HANDOFF_OUT)/goldfield_acl_$(1).lib $(if $(filter slow,$(1)),$(HANDOFF_OUT)/goldfield_acl.lef) \
	  -- $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(HANDOFF_TOP_SDC) flow/common/views.tcl \
	     $(SLICE_VIEWS)/acl_slice_$(1).lib -- \
	  $(TOP_ORFS) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_LOGS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=goldfield_acl_$(1)_view CORNERS=$(1) VIEW_ROLE=$(1) VIEW_DIR=$(HANDOFF_OUT) \
	    VIEW_ODB=6_final.odb VIEW_SDC=$(HANDOFF_TOP_SDC) $(HANDOFF_TOP_LIBS_$(1))
.PHONY: handoff-goldfield_acl-$(1)-view
endef
$(foreach role,$(HANDOFF_ROLES),$(eval $(call HANDOFF_TOP_VIEW,$(role))))

# Parasitics of one level at one corner: $(1) level, $(2) role
define HANDOFF_SPEF
handoff-$(1)-$(2)-spef: $(HANDOFF_NEEDS) | $(HANDOFF_LOGS)
	@$(STAGE_RUN) handoff-$(1)-$(2)-spef $(HANDOFF_LOGS)/$(1)_$(2)_spef.stamp $(HANDOFF_OUT)/$(1)_$(2).spef \
	  -- $(call RESULTS,$(1))/6_final.odb scripts/handoff_parasitics.tcl $(HANDOFF_RULES) -- \
	  env HANDOFF_ODB=$(call RESULTS,$(1))/6_final.odb HANDOFF_CORNER=$(HANDOFF_CORNER_$(2)) \
	    HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)_$(2).spef \
	  $(PNR_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit -log $(HANDOFF_LOGS)/$(1)_$(2)_spef.log \
	    scripts/handoff_parasitics.tcl
.PHONY: handoff-$(1)-$(2)-spef
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),$(eval $(call HANDOFF_SPEF,$(level),$(role)))))

# Resolved constraints of one level, mode and corner, written by sta from the routed netlist and the hand-off's
# parasitics, with every port delay's reference pin resolved: $(1) level, $(2) mode, $(3) role
HANDOFF_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
HANDOFF_MACRO_LIB_goldfield_acl = $(SLICE_VIEWS)/acl_slice_$(1).lib
HANDOFF_MACRO_LIB_acl_slice = $(KIT_LIB_DIR)/fakeram_256x$(SLOTS).lib
define HANDOFF_RESOLVED
handoff-$(1)-$(2)-$(3)-sdc: handoff-$(1)-$(3)-spef
	@$(STAGE_RUN) handoff-$(1)-$(2)-$(3)-sdc $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.stamp $(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc \
	  -- $(call RESULTS,$(1))/6_final.v $(HANDOFF_OUT)/$(1)_$(3).spef constraints/$(1)_$(2).sdc scripts/handoff_sdc.tcl -- \
	  bash -o pipefail -c 'SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_CORNER=$(HANDOFF_CORNER_$(3)) \
	    SDC_LIBS="$(call HANDOFF_KIT_LIBS,$(HANDOFF_CORNER_$(3))) $(call HANDOFF_MACRO_LIB_$(1),$(3))" \
	    SDC_NETLIST=$(call RESULTS,$(1))/6_final.v SDC_SPEF=$(HANDOFF_OUT)/$(1)_$(3).spef SDC_FILE=constraints/$(1)_$(2).sdc \
	    SDC_OUT=$(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log 2>&1 && grep "^handoff sdc" $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log'
.PHONY: handoff-$(1)-$(2)-$(3)-sdc
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach role,$(HANDOFF_ROLES),\
  $(eval $(call HANDOFF_RESOLVED,$(level),$(mode),$(role))))))

HANDOFF_MADE := $(foreach role,$(HANDOFF_ROLES),handoff-goldfield_acl-$(role)-view) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),handoff-$(level)-$(role)-spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach role,$(HANDOFF_ROLES),\
    handoff-$(level)-$(mode)-$(role)-sdc)))

# Files copied from the flow: hand-off name, source, and the stage that wrote it
HANDOFF_COPIES = goldfield_acl.gds:$(TOP_RESULTS)/6_final.gds:goldfield_acl-final \
  goldfield_acl.v:$(TOP_RESULTS)/6_final.v:goldfield_acl-final \
  acl_slice.v:$(call RESULTS,acl_slice)/6_final.v:acl_slice-final \
  acl_slice.lef:$(SLICE_VIEWS)/acl_slice.lef:acl_slice-views \
  $(foreach role,$(HANDOFF_ROLES),acl_slice_$(role).lib:$(SLICE_VIEWS)/acl_slice_$(role).lib:acl_slice-views)

# Origin of every view for the manifest: file, stage and the stamp that holds the stage's digest
HANDOFF_ORIGINS = $(foreach copy,$(HANDOFF_COPIES),--origin $(word 1,$(subst :, ,$(copy))) $(word 3,$(subst :, ,$(copy))) \
    $(HANDOFF_STAMP_$(word 3,$(subst :, ,$(copy))))) \
  $(foreach role,$(HANDOFF_ROLES),--origin goldfield_acl_$(role).lib handoff-goldfield_acl-$(role)-view \
    $(HANDOFF_LOGS)/goldfield_acl_$(role)_view.stamp) \
  --origin goldfield_acl.lef handoff-goldfield_acl-slow-view $(HANDOFF_LOGS)/goldfield_acl_slow_view.stamp \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach role,$(HANDOFF_ROLES),--origin $(level)_$(role).spef \
    handoff-$(level)-$(role)-spef $(HANDOFF_LOGS)/$(level)_$(role)_spef.stamp)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(foreach role,$(HANDOFF_ROLES),\
    --origin $(level)_$(mode)_$(role).sdc handoff-$(level)-$(mode)-$(role)-sdc $(HANDOFF_LOGS)/$(level)_$(mode)_$(role)_sdc.stamp)))

# Every view of both levels in one folder, then the manifest
.NOTPARALLEL: handoff
handoff: $(HANDOFF_NEEDS) $(HANDOFF_MADE)
	@rm -f $(HANDOFF_OUT)/manifest.csv
	@for copy in $(HANDOFF_COPIES); do \
	  IFS=: read -r name source stage <<< "$$copy"; \
	  cp -p $$source $(HANDOFF_OUT)/$$name || exit 1; \
	  echo "handoff: $$name from $$stage ($$(stat -c %s $$source) bytes)"; \
	done
	@for sdc in $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_SDCS,$(level))); do \
	  cp -p $$sdc $(HANDOFF_OUT)/ || exit 1; \
	  echo "handoff: $$(basename $$sdc) from the checkout"; \
	done
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_OUT) --signoff-dir $(SIGNOFF_DIR) \
	  --levels $(HANDOFF_LEVELS) --assembly goldfield_acl --block-gds acl_slice $(SLICE_GDS) \
	  --stages-checked $(if $(HANDOFF_NEEDS),yes,no) $(HANDOFF_ORIGINS)

.PHONY: handoff
