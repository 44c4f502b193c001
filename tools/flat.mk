# Flat timing and clock reports

# Sessions run in laypnr, each with one corner's libraries and four threads, at most two at a time
FLAT_DIR     := $(BUILD_DIR)/flat
FLAT_THREADS ?= 4
FLAT_RUN      = $(PNR_EXE) -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Netlists and parasitics of both levels
# FLAT_TOP_STAGE picks the top's netlist and parasitics: placed (the placed netlist, with wires estimated from
# the placed DEF), cts (netlist and estimate written from the clock tree database) or final (the routed netlist
# and its extraction). FLAT_TOP_NETLIST and TOP_SPEF (or TOP_SPEF_SS and TOP_SPEF_FF) name other files. The
# names TOP_NETLIST and TOP_DEF are left to the top's placement outputs in top.mk.
SLICE_NETLIST    ?= $(call RESULTS,acl_slice)/6_final.v
SLICE_SPEF       ?= $(call RESULTS,acl_slice)/6_final.spef
SLICE_SPEF_SS    ?= $(SLICE_SPEF)
SLICE_SPEF_FF    ?= $(SLICE_SPEF)
FLAT_SLICE_LEF   ?= $(BUILD_DIR)/acl_slice/views/acl_slice.lef
FLAT_TOP_STAGE   ?= placed
FLAT_TOP_DEF     ?= $(BUILD_DIR)/goldfield_acl/goldfield_acl_placed.def
FLAT_TOP_DB      ?= $(call RESULTS,goldfield_acl)/4_cts.odb
FLAT_TOP_NETLIST_placed := $(BUILD_DIR)/goldfield_acl/goldfield_acl_placed.v
FLAT_TOP_NETLIST_cts    := $(FLAT_DIR)/goldfield_acl_cts.v
FLAT_TOP_NETLIST_final  := $(call RESULTS,goldfield_acl)/6_final.v
FLAT_TOP_SPEF_placed    := $(FLAT_DIR)/goldfield_acl_placed.spef
FLAT_TOP_SPEF_cts       := $(FLAT_DIR)/goldfield_acl_cts.spef
FLAT_TOP_SPEF_final     := $(call RESULTS,goldfield_acl)/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_NETLIST_$(FLAT_TOP_STAGE))
TOP_SPEF         ?= $(FLAT_TOP_SPEF_$(FLAT_TOP_STAGE))
TOP_SPEF_SS      ?= $(TOP_SPEF)
TOP_SPEF_FF      ?= $(TOP_SPEF)

# The platform's NLDM libraries of one corner (SS for WC, FF for BC), then the SRAM
FLAT_KIT_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_SRAM_LIB ?= $(KIT_LIB_DIR)/fakeram_256x$(SLOTS).lib
FLAT_LIBS_ss   = $(call FLAT_KIT_LIBS,SS) $(FLAT_SRAM_LIB)
FLAT_LIBS_ff   = $(call FLAT_KIT_LIBS,FF) $(FLAT_SRAM_LIB)
FLAT_TOP_SPEF_ss   = $(TOP_SPEF_SS)
FLAT_TOP_SPEF_ff   = $(TOP_SPEF_FF)
FLAT_SLICE_SPEF_ss = $(SLICE_SPEF_SS)
FLAT_SLICE_SPEF_ff = $(SLICE_SPEF_FF)

# One session: $(1) mode, $(2) corner (ss or ff), $(3) reports (timing, clock), $(4) folder under build/flat,
# $(5) design (goldfield_acl, or acl_slice alone), $(6) report of the slice alone to compare hold with, or none
FLAT_SDC_goldfield_acl = constraints/goldfield_acl_$(1).sdc
FLAT_SDC_acl_slice     = constraints/acl_slice_$(1).sdc
FLAT_SESSION = rm -rf $(FLAT_DIR)/$(4) && mkdir -p $(FLAT_DIR)/$(4) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS="$(3)" FLAT_OUT=$(FLAT_DIR)/$(4) FLAT_DESIGN=$(5) FLAT_ALONE=$(6) \
  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC=$(call FLAT_SDC_$(5),$(1)) \
  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  $(FLAT_RUN) -log $(FLAT_DIR)/$(4)/session.log scripts/flat_timing.tcl 2>&1 \
  | grep --line-buffered -E '^(flat|clock):|^Error|ERROR'

# Two sessions side by side; a failure of either is kept in the shell variable failed
FLAT_TWO = ( $(1) ) & first=$$!; ( $(2) ) & second=$$!; wait $$first || failed=1; wait $$second || failed=1

# Estimated parasitics of the top, before the top has its own extraction
# $(1) folder under build/flat, $(2) SPEF written, $(3) the layout's settings
FLAT_ESTIMATE = mkdir -p $(FLAT_DIR)/$(1) && $(3) PLATFORM_DIR=$(FLAT_PLATFORM) PLACED_SPEF=$(2) \
  PLACED_LAYER_RC=flow/goldfield_acl/layer_rc.tcl PLACED_LIBS="$(call FLAT_KIT_LIBS,SS)" \
  $(FLAT_RUN) -log $(FLAT_DIR)/$(1)/session.log scripts/placed_parasitics.tcl 2>&1 \
  | grep -E '^parasitics:|^Error|ERROR'
FLAT_ESTIMATE_INPUTS := scripts/placed_parasitics.tcl flow/goldfield_acl/layer_rc.tcl

$(FLAT_TOP_SPEF_placed): $(FLAT_TOP_DEF) $(FLAT_SLICE_LEF) $(FLAT_ESTIMATE_INPUTS)
	@$(call FLAT_ESTIMATE,placed,$@,PLACED_DEF=$(FLAT_TOP_DEF) PLACED_LEFS="$(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(FLAT_SLICE_LEF)")

$(FLAT_TOP_SPEF_cts) $(FLAT_TOP_NETLIST_cts) &: $(FLAT_TOP_DB) $(FLAT_ESTIMATE_INPUTS)
	@$(call FLAT_ESTIMATE,cts,$(FLAT_TOP_SPEF_cts),PLACED_DB=$(FLAT_TOP_DB) PLACED_NETLIST=$(FLAT_TOP_NETLIST_cts))

FLAT_ESTIMATED := $(FLAT_TOP_SPEF_placed) $(FLAT_TOP_SPEF_cts) $(FLAT_TOP_NETLIST_cts)
FLAT_NEEDED = $(sort $(filter $(FLAT_ESTIMATED),$(TOP_SPEF_SS) $(TOP_SPEF_FF) $(FLAT_TOP_NETLIST)))

# Setup and hold in both modes at SS and FF, with the slice alone first for the hold comparison
flat-timing: $(FLAT_NEEDED)
	@failed=0; \
	$(call FLAT_TWO,$(call FLAT_SESSION,func,ss,timing,alone_func_ss,acl_slice,none),\
	  $(call FLAT_SESSION,func,ff,timing,alone_func_ff,acl_slice,none)); \
	$(call FLAT_TWO,$(call FLAT_SESSION,func,ss,timing,func_ss,goldfield_acl,$(FLAT_DIR)/alone_func_ss/report.txt),\
	  $(call FLAT_SESSION,func,ff,timing,func_ff,goldfield_acl,$(FLAT_DIR)/alone_func_ff/report.txt)); \
	$(call FLAT_TWO,$(call FLAT_SESSION,shift,ss,timing,shift_ss,goldfield_acl,none),\
	  $(call FLAT_SESSION,shift,ff,timing,shift_ff,goldfield_acl,none)); \
	grep -h " FAIL" $(addprefix $(FLAT_DIR)/,$(addsuffix /report.txt,alone_func_ss alone_func_ff func_ss func_ff shift_ss shift_ff)) \
	  | sed 's/^/flat-timing: /' || true; \
	echo "flat-timing: reports in $(FLAT_DIR)/{alone_func,func,shift}_{ss,ff}/report.txt"; \
	exit $$failed

# Skew, insertion, taps, SRAM clock lead and stations at SS and FF
clock-report: $(FLAT_NEEDED)
	@failed=0; \
	$(call FLAT_TWO,$(call FLAT_SESSION,func,ss,clock,clock_ss,goldfield_acl,none),\
	  $(call FLAT_SESSION,func,ff,clock,clock_ff,goldfield_acl,none)); \
	grep -h "^figure" $(FLAT_DIR)/clock_ss/report.txt $(FLAT_DIR)/clock_ff/report.txt | sed 's/^/clock-report: /' || true; \
	exit $$failed

.PHONY: flat-timing clock-report
