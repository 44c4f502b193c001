# Floorplan checks

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py

# Slice floorplan, which fixes the outline, and the kit's views of its cells and SRAMs
FLOORPLAN_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_SLICE_DEF ?= build/acl_slice/acl_slice_floorplan.def
FLOORPLAN_SLICE_LEFS ?= $(foreach flavour,L R SL,$(FLOORPLAN_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOORPLAN_LEF_DIR)/fakeram_256x$(SLOTS).lef
FLOORPLAN_UTILIZATION ?= 63
FLOORPLAN_SLICE_NEEDS ?= acl_slice-floorplan

# Top and the slice abstract. The placed top is read until the top is routed, then its 6_final.def.
FLOORPLAN_TOP_DEF ?= build/goldfield_acl/goldfield_acl_placed.def
FLOORPLAN_SLICE_ABSTRACT ?= build/acl_slice/views/acl_slice.lef
FLOORPLAN_TOP_NEEDS ?= goldfield_acl-place

# Channel and margin widths of the die derivation in the specification
FLOORPLAN_TOP_LIMITS ?= --channel-min 11.952 --channel-max 12.0 --spine-min 40.0 --strip-min 12.0 \
  --margin-min 5.0 --centre-tolerance 5.976

FLOORPLAN_CASES := tests/cases/floorplan

.PHONY: floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-cases

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice: $(FLOORPLAN_SLICE_NEEDS)
	$(FLOORPLAN_CHECK) slice --def $(FLOORPLAN_SLICE_DEF) $(addprefix --lef ,$(FLOORPLAN_SLICE_LEFS)) \
	  --utilization-limit $(FLOORPLAN_UTILIZATION)

floorplan-check-top: $(FLOORPLAN_TOP_NEEDS)
	$(FLOORPLAN_CHECK) top --def $(FLOORPLAN_TOP_DEF) --slice-lef $(FLOORPLAN_SLICE_ABSTRACT) $(FLOORPLAN_TOP_LIMITS)

# Run every case and hold it to its row
# A failing case must fail exactly the checks that its row names, so that a fault elsewhere in the small
# layout cannot stand in for the one it was written to show.
floorplan-check-cases:
	@passed=0; failed=0; \
	while read -r name expected mode def lef; do \
	  case "$$name" in ""|\#*) continue ;; esac; \
	  if [ "$$mode" = slice ]; then views="--lef $(FLOORPLAN_CASES)/$$lef"; \
	  else views="--slice-lef $(FLOORPLAN_CASES)/$$lef"; fi; \
	  output=$$($(FLOORPLAN_CHECK) $$mode --def $(FLOORPLAN_CASES)/$$def $$views 2>&1); status=$$?; \
	  failures=$$(echo "$$output" | sed -n 's/^check \([^ ]*\) .* FAIL$$/\1/p' | sort | paste -sd, -); \
	  case "$$expected" in \
	    pass) want=0; wanted="";; \
	    error) want=2; wanted="";; \
	    *) want=1; wanted=$$(echo "$$expected" | tr , '\n' | sort | paste -sd, -);; \
	  esac; \
	  if [ $$status -eq $$want ] && [ "$$failures" = "$$wanted" ]; then \
	    passed=$$((passed + 1)); echo "case $$name: ok (exit $$status, expected $$expected)"; \
	  else \
	    failed=$$((failed + 1)); echo "case $$name: FAIL (exit $$status, failed '$$failures', expected $$expected)"; \
	  fi; \
	  echo "$$output" | grep -E "FAIL$$|error:" | sed 's/^/    /'; \
	done < $(FLOORPLAN_CASES)/cases.txt; \
	echo "floorplan cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
