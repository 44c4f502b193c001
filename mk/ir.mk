# Static drop of the top's supply grid

# The solver needs numpy and scipy, which Debian's python3-numpy and python3-scipy give the system Python
IR_PYTHON ?= /usr/bin/python3
IR_THREADS ?= 3

# Routed top, the slice abstract, the slice's own drop run and the top's power, as sign-off leaves them
IR_TOP_DEF ?= build/goldfield_acl/results/asap7/goldfield_acl/base/6_final.def
IR_SLICE_LEF ?= build/acl_slice/views/acl_slice.lef
IR_SLICE_RUN ?= build/signoff/acl_slice/ir
IR_TOP_POWER ?= build/signoff/goldfield_acl/power/instances.tsv
IR_BUMPS ?= signoff/goldfield_acl_bumps.toml
IR_CASES := tests/cases/ir

IR_GRID = OPENBLAS_NUM_THREADS=$(IR_THREADS) $(IR_PYTHON) scripts/ir_grid.py \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  --limits signoff/goldfield_acl.limits.toml --slice-limits signoff/acl_slice.limits.toml --supply 0.7

.PHONY: ir-grid ir-grid-cases ir-grid-kit-power

ir-grid:
	$(IR_GRID) --def $(IR_TOP_DEF) --slice-lef $(IR_SLICE_LEF) --slice-run $(IR_SLICE_RUN) \
	  --power $(IR_TOP_POWER) --bumps $(IR_BUMPS)

# Run every case and hold it to its row
ir-grid-cases:
	@passed=0; failed=0; \
	while read -r name expected bumps run reason; do \
	  case "$$name" in ""|\#*) continue ;; esac; \
	  output=$$($(IR_GRID) --def $(IR_CASES)/top.def --slice-lef $(IR_CASES)/slice.lef --slice-run $(IR_CASES)/$$run \
	    --power $(IR_CASES)/power.tsv --bumps $(IR_CASES)/$$bumps 2>&1); status=$$?; \
	  failures=$$(echo "$$output" | sed -n 's/^check \([^ ]*\) .* FAIL$$/\1/p' | sort | paste -sd, -); \
	  case "$$expected" in \
	    pass) want=0; wanted="";; \
	    error) want=2; wanted="";; \
	    *) want=1; wanted=$$(echo "$$expected" | tr , '\n' | sort | paste -sd, -);; \
	  esac; \
	  if [ -n "$$reason" ] && ! echo "$$output" | grep -q "error: .*$$reason"; then status="$$status, no '$$reason'"; fi; \
	  if [ "$$status" = "$$want" ] && [ "$$failures" = "$$wanted" ]; then \
	    passed=$$((passed + 1)); echo "case $$name: ok (exit $$status, expected $$expected)"; \
	  else \
	    failed=$$((failed + 1)); echo "case $$name: FAIL (exit $$status, failed '$$failures', expected $$expected)"; \
	  fi; \
	  echo "$$output" | grep -E "FAIL$$|error:" | sed 's/^/    /'; \
	done < $(IR_CASES)/cases.txt; \
	echo "ir-grid cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Drop study at the power that the kit's abstract SRAM model states, on the routed layout
# The slice's power and drop run again with the kit's own SRAM Liberty, whose 4.0 mW comes on top of the 1.5 mW
# of the sign-off configuration, and the top's grid check then takes that run's current.
IR_KIT_RUN ?= build/signoff/acl_slice.kit_power

ir-grid-kit-power:
	signoff run signoff/acl_slice.toml -D sram_lib=$(KIT_LIB_DIR)/fakeram_256x$(SLOTS).lib --only power,ir \
	  --out $(IR_KIT_RUN)
	$(MAKE) ir-grid IR_SLICE_RUN=$(IR_KIT_RUN)/ir
