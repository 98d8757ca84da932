# ----------------------------------------------------------------------
# ci.mk    Checks run on every landing
# ----------------------------------------------------------------------

CI_OUT  := $(B)/ci
CI_JOBS ?= 8

.PHONY: ci ci-lock ci-function ci-early check-depth-cases

ci: ci-lock check-depth-cases check-targets-cases check-summary-cases ci-function ci-flow equivalence ci-early \
    check-floorplan-cases check-ci-cases
	$(MAKE) --no-print-directory check-floorplan LEVEL=fxr_top

ci-lock:
	signoff lock

# Bench, coverage and mutants on the sources, once for each level
ci-function:
	signoff run signoff/fxr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/fxr_top.function
	signoff run signoff/fxr_recon.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/fxr_recon.function

# Constraints and taps on each placed level
ci-early: place-fxr_recon place
	signoff run signoff/fxr_recon.toml --early $(B)/fxr_recon/place.def -j $(CI_JOBS) --out $(CI_OUT)/fxr_recon.early
	signoff run signoff/fxr_top.toml --early $(B)/fxr_top/place.def -j $(CI_JOBS) --out $(CI_OUT)/fxr_top.early

# The buffer depth is refused at elaboration unless it is 512 or 1024
check-depth-cases:
	tests/cases/depth/run_cases.sh $(CI_OUT)/depth
