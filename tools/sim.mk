# Bench runs in Verilator and Poppy

BENCH_DIR ?= build/bench
BENCH_DESIGN ?= designs/goldfield_acl.json
BENCH_MODEL ?= rtl/sim/fakeram_256x128.sv
BENCH_THREADS ?= 4
BENCH_TESTS ?= $(shell python3 -c 'import json,sys; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
# The kit's clock-gate model evaluates slowly in Verilator, so the bench uses its own
KIT_CELLS ?= tb/icg_cell_model.sv
XCHECK_TOP ?= goldfield_acl_xcheck_tb
XCHECK_BENCH ?= tb/goldfield_acl_xcheck_tb.sv

.PHONY: bench bench-verilator bench-poppy bench-xcheck bench-filelist bench-slice

# Sources in design.json order, the macro's replace-write model ahead of the bench
$(BENCH_DIR)/rtl.f: $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["files"] + ["$(BENCH_MODEL)"]))' > $@

$(BENCH_DIR)/bench.f: $(BENCH_DESIGN) $(BENCH_DIR)/rtl.f
	python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print("\n".join(d["bench"]["files"]))' > $@
	cat $(BENCH_DIR)/rtl.f $@ > $(BENCH_DIR)/all.f

bench-filelist: $(BENCH_DIR)/bench.f

# Verilator, two-state from a random start, as sign-off runs it
$(BENCH_DIR)/verilator/Vgoldfield_acl_tb: $(BENCH_DIR)/bench.f $(shell cat $(BENCH_DIR)/all.f 2>/dev/null)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -v $(KIT_CELLS) --top-module goldfield_acl_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator \
	  -f $(BENCH_DIR)/all.f > $(BENCH_DIR)/verilator_build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/verilator_build.log; exit 1; }

# Run a Verilator bench once for each plusargs entry: $(1) binary, $(2) runs, $(3) log prefix
define run_verilator
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(3)_$$(echo $$run | tr '+=,' '__-').log; \
	  start=$$(date +%s.%N); \
	  $(1) $$args +verilator+rand+reset+2 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-32s PASS %6.2f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-32s FAIL %6.2f s (exit %s): %s\n' "$$run" $$seconds $$status "$$(grep -m1 'BENCH FAIL\|Error' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	printf 'Verilator total %.1f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed; \
	[ $$failed -eq 0 ]
endef

bench-verilator: $(BENCH_DIR)/verilator/Vgoldfield_acl_tb
	$(call run_verilator,$(BENCH_DIR)/verilator/Vgoldfield_acl_tb,$(BENCH_TESTS),$(BENCH_DIR)/verilator)

# Poppy, four-state
bench-poppy: $(BENCH_DIR)/bench.f
	@failed=0; \
	for run in $(BENCH_TESTS); do \
	  args=$$(echo $$run | tr ',' ' '); log=$(BENCH_DIR)/poppy_$$(echo $$run | tr '+=,' '__-').log; \
	  start=$$(date +%s.%N); \
	  poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy_cache --top goldfield_acl_tb -v $(KIT_CELLS) -f $(BENCH_DIR)/all.f \
	    $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-28s PASS %7.2f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-28s FAIL %7.2f s (exit %s): %s\n' "$$run" $$seconds $$status "$$(grep -m1 'BENCH FAIL\|rror' $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Four-state reset check of the control outputs
bench-xcheck: $(BENCH_DIR)/rtl.f
	@log=$(BENCH_DIR)/poppy_xcheck.log; \
	poppy sim --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  --cache $(BENCH_DIR)/poppy_cache --top $(XCHECK_TOP) -v $(KIT_CELLS) -f $(BENCH_DIR)/rtl.f $(XCHECK_BENCH) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	tail -n 3 $$log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "XCHECK PASS" ]

# Slice bench in Verilator, with the slice's own runs
SLICE_DESIGN ?= designs/acl_slice.json
SLICE_DIR ?= $(BENCH_DIR)/slice
SLICE_TESTS ?= $(shell python3 -c 'import json,sys; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(SLICE_DESIGN)"))["bench"]["plusargs"]))')

$(SLICE_DIR)/all.f: $(SLICE_DESIGN)
	@mkdir -p $(SLICE_DIR)
	python3 -c 'import json; d = json.load(open("$(SLICE_DESIGN)")); print("\n".join(d["files"] + ["$(BENCH_MODEL)"] + d["bench"]["files"]))' > $@

$(SLICE_DIR)/verilator/Vacl_slice_tb: $(SLICE_DIR)/all.f $(shell cat $(SLICE_DIR)/all.f 2>/dev/null)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -v $(KIT_CELLS) --top-module acl_slice_tb -j $(BENCH_THREADS) --Mdir $(SLICE_DIR)/verilator \
	  -f $(SLICE_DIR)/all.f > $(SLICE_DIR)/verilator_build.log 2>&1 || \
	  { tail -40 $(SLICE_DIR)/verilator_build.log; exit 1; }

bench-slice: $(SLICE_DIR)/verilator/Vacl_slice_tb
	$(call run_verilator,$(SLICE_DIR)/verilator/Vacl_slice_tb,$(SLICE_TESTS),$(SLICE_DIR)/verilator)

bench: bench-verilator bench-poppy bench-xcheck bench-slice
