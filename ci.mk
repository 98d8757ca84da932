# ----------------------------------------------------------------------
# ci.mk    Checks run on every landing
# ----------------------------------------------------------------------

CI_OUT  := $(B)/ci
CI_JOBS ?= 8

.PHONY: ci ci-lock ci-function ci-early ci-handoff-cases check-depth-cases

ci: ci-lock check-depth-cases check-targets-cases check-summary-cases flat-timing-cases xprop-cases xprop-eco-cases \
    ci-function ci-flow equivalence ci-early scan-shift-cases ci-handoff-cases check-floorplan-cases check-ci-cases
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

# Hand-off cases on the routed partition, which CI builds for the top's
# placement. Only the base partition's views that the cases read are
# written, with its functional SDC of the slow corner, which must first
# pass the check against the project's constraints.
CI_HANDOFF      := $(CI_OUT)/handoff
CI_HANDOFF_BASE := $(CI_HANDOFF)/base/fxr_recon
CI_HANDOFF_WORK := $(CI_HANDOFF)/work/base/fxr_recon

ci-handoff-cases: abstract-fxr_recon
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) REVISION=base HANDOFF=$(CI_HANDOFF) HANDOFF_LEVELS=fxr_recon THREADS=1 \
	    $(CI_HANDOFF_BASE)/fxr_recon.lef $(CI_HANDOFF_BASE)/fxr_recon.pins.txt $(CI_HANDOFF_WORK)/standalone.func.SS.log
	$(PYTHON) scripts/check_handoff_sdc.py --name "base fxr_recon func SS" --output $(CI_HANDOFF_WORK)/check.func.SS.txt \
	    --pair SS $(CI_HANDOFF_WORK)/reference.func.SS.log $(CI_HANDOFF_WORK)/standalone.func.SS.log \
	    > /dev/null || { cat $(CI_HANDOFF_WORK)/check.func.SS.txt; exit 1; }
	grep -h "^HANDOFF SDC" $(CI_HANDOFF_WORK)/check.func.SS.txt
	$(MAKE) --no-print-directory handoff-cases HANDOFF=$(CI_HANDOFF)
