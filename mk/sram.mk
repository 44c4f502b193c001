# SRAM timing view without power

# Sign-off adds the specification's power of each SRAM to what Liberty states, so the slice's configuration reads
# this view of the kit's Liberty, with the same timing and no power of its own
SRAM_KIT_LIB := $(KIT_LIB_DIR)/fakeram_256x$(SLOTS).lib
SRAM_VIEW_DIR := build/views_sram
SRAM_VIEW := $(SRAM_VIEW_DIR)/fakeram_256x$(SLOTS).lib
SRAM_VIEW_CHECK = python3 scripts/sram_view.py check --kit $(SRAM_KIT_LIB)
SRAM_CASES := tests/cases/sram_view

.PHONY: sram-view sram-view-check sram-view-cases

# Write the view, and keep it only once it passes the check
$(SRAM_VIEW): $(SRAM_KIT_LIB) scripts/sram_view.py
	@mkdir -p $(@D)
	@rm -f $@
	python3 scripts/sram_view.py make --kit $< --out $@.new
	$(SRAM_VIEW_CHECK) --view $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

sram-view: $(SRAM_VIEW)

sram-view-check: $(SRAM_VIEW)
	$(SRAM_VIEW_CHECK) --view $(SRAM_VIEW)

# Every run that reads the slice's configuration needs the view, whatever checks it runs
signoff sources-acl_slice early-acl_slice coverage-acl_slice: $(SRAM_VIEW)

# Make each faulty copy and hold the check to its row
sram-view-cases: $(SRAM_VIEW)
	@passed=0; failed=0; \
	while read -r name fault expected reason; do \
	  case "$$name" in ""|\#*) continue ;; esac; \
	  copy=$(SRAM_VIEW_DIR)/cases/$$name.lib; \
	  python3 -B $(SRAM_CASES)/bad_view.py --kit $(SRAM_KIT_LIB) --view $(SRAM_VIEW) --fault $$fault --out $$copy || exit 1; \
	  output=$$($(SRAM_VIEW_CHECK) --view $$copy 2>&1); status=$$?; \
	  case "$$expected" in pass) want=0;; fail) want=1;; *) want=2;; esac; \
	  if [ -n "$$reason" ] && ! echo "$$output" | grep "^error:" | grep -qF "$$reason"; then status="$$status, no '$$reason'"; fi; \
	  if [ "$$status" = "$$want" ]; then \
	    passed=$$((passed + 1)); echo "case $$name: ok (exit $$status, expected $$expected)"; \
	  else \
	    failed=$$((failed + 1)); echo "case $$name: FAIL (exit $$status, expected $$expected)"; \
	  fi; \
	  echo "$$output" | grep -E "error:|PASS|FAIL" | sed 's/^/    /'; \
	done < $(SRAM_CASES)/cases.txt; \
	echo "sram-view cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
