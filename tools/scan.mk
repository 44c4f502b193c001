# Scan shift simulation of the routed netlists

SCAN_DIR ?= build/scan_sim
SCAN_THREADS ?= 4
SCAN_MARGIN ?= 256
SCAN_SEED ?= 1
SCAN_PERIOD ?= 4
SCAN_CELLS ?= $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACROS ?= rtl/sim/fakeram_256x128.sv
SCAN_SLICE_NETLIST ?= build/acl_slice/results/asap7/acl_slice/base/6_final.v
SCAN_TOP_NETLIST ?= build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.v
# A chain index here rewires one scan input of that chain in the simulation copy, so that the check must fail
SCAN_BREAK ?=

# Inputs held while shifting
# The top's resets stay released, as in the shift constraints. Every other functional input is driven unknown, so
# that a pass shows the chains to depend on scan_en and the clocks alone.
SCAN_HOLD_acl_slice :=
SCAN_HOLD_goldfield_acl := rst_n=1 ahb_hresetn=1

# Trace the chains, then shift them all at once in Poppy, from X and without timing: $(1) level, $(2) netlists
define scan_shift
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	@echo "scan shift $(1): tracing $(2)"
	@start=$$(date +%s); trace=0; status=1; \
	python3 scripts/scan_trace.py --top $(1) $(addprefix --netlist ,$(2)) $(addprefix --cells ,$(SCAN_CELLS)) \
	  $(addprefix --macro ,$(SCAN_MACROS)) $(addprefix --hold ,$(SCAN_HOLD_$(1))) \
	  $(if $(SCAN_BREAK),--break-chain $(SCAN_BREAK)) --out $(SCAN_DIR)/$(1) \
	  2>&1 | tee $(SCAN_DIR)/$(1)/trace.log; \
	grep -q "^TRACE PASS" $(SCAN_DIR)/$(1)/trace.log || trace=1; \
	if [ -f $(SCAN_DIR)/$(1)/sim.f ] && [ -f $(SCAN_DIR)/$(1)/scan_shift_dut.svh ]; then \
	  echo "scan shift $(1): simulating"; \
	  { poppy sim --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	      --cache $(SCAN_DIR)/cache/$(1) --top scan_shift_tb +incdir+$(SCAN_DIR)/$(1) -f $(SCAN_DIR)/$(1)/sim.f \
	      tb/scan_shift_tb.sv +period_ns=$(SCAN_PERIOD) +margin=$(SCAN_MARGIN) +seed=$(SCAN_SEED); \
	    echo $$? > $(SCAN_DIR)/$(1)/sim.status; } 2>&1 | tee $(SCAN_DIR)/$(1)/sim.log; \
	  status=$$(cat $(SCAN_DIR)/$(1)/sim.status 2>/dev/null || echo 1); \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$trace -eq 0 ] && [ "$$status" = 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/$(1)/sim.log 2>/dev/null; then \
	  echo "scan shift $(1): PASS in $$seconds s"; \
	else \
	  echo "scan shift $(1): FAIL in $$seconds s (trace $$([ $$trace -eq 0 ] && echo passed || echo failed), simulation exit $$status)"; \
	  exit 1; \
	fi
endef

.PHONY: scan-shift-acl_slice scan-shift-goldfield_acl

scan-shift-acl_slice:
	$(call scan_shift,acl_slice,$(SCAN_SLICE_NETLIST))

scan-shift-goldfield_acl:
	$(call scan_shift,goldfield_acl,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
