# Bench coverage

SIGNOFF_DIR ?= signoff
COVERAGE_LEVELS := acl_slice goldfield_acl
COVERAGE_OUT ?= build/signoff
COVERAGE_JOBS ?= 4

.PHONY: coverage $(addprefix coverage-,$(COVERAGE_LEVELS))

coverage: $(addprefix coverage-,$(COVERAGE_LEVELS))

# Run the coverage check alone, so that a miss of the line or branch bar fails the target
$(addprefix coverage-,$(COVERAGE_LEVELS)): coverage-%:
	signoff run $(SIGNOFF_DIR)/$*.toml -j $(COVERAGE_JOBS) --only coverage --out $(COVERAGE_OUT)/$*.cov
