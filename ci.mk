# ----------------------------------------------------------------------
# ci.mk    Checks run on every landing
# ----------------------------------------------------------------------

CI_OUT  := $(B)/ci
CI_JOBS ?= 8

.PHONY: ci ci-lock ci-function ci-early ci-handoff-cases ci-handoff-eco check-depth-cases

ci: ci-lock check-depth-cases locator-bench locator-case restart-bench restart-case \
    mf-next-recon-bench mf-next-recon-case mf-next-bench mf-next-case eco-bench-restart \
    check-targets-cases check-summary-cases flat-timing-cases xprop-cases xprop-eco-cases \
    ci-function ci-flow equivalence ci-early scan-shift-cases ci-handoff-cases ci-handoff-eco check-floorplan-cases check-ci-cases
	$(MAKE) --no-print-directory check-floorplan LEVEL=fxr_top

ci-lock:
	signoff lock

# The two levels' runs go side by side, each into its own log, and both
# logs are shown when both runs have ended. Each run's output folder is
# emptied by the run, so the log stands beside it.
# $(call ci_signoff_pair,first,second,folder suffix,first's arguments,second's arguments)
define ci_signoff_pair
	mkdir -p $(CI_OUT)
	signoff run signoff/$(1).toml $(4) -j $(CI_JOBS) --out $(CI_OUT)/$(1).$(3) > $(CI_OUT)/$(1).$(3).log 2>&1 & first=$$!; \
	signoff run signoff/$(2).toml $(5) -j $(CI_JOBS) --out $(CI_OUT)/$(2).$(3) > $(CI_OUT)/$(2).$(3).log 2>&1; second=$$?; \
	wait $$first; first=$$?; \
	cat $(CI_OUT)/$(1).$(3).log $(CI_OUT)/$(2).$(3).log; \
	test $$first -eq 0 && test $$second -eq 0
endef

# Bench, coverage and mutants on the sources, once for each level
CI_FUNCTION := --only lock,design,bench,coverage,mutants

ci-function:
	$(call ci_signoff_pair,fxr_top,fxr_recon,function,$(CI_FUNCTION),$(CI_FUNCTION))

# Constraints and taps on each placed level
ci-early: place-fxr_recon place
	$(call ci_signoff_pair,fxr_recon,fxr_top,early,--early $(B)/fxr_recon/place.def,--early $(B)/fxr_top/place.def)

# The buffer depth is refused at elaboration unless it is 512 or 1024
check-depth-cases:
	tests/cases/depth/run_cases.sh $(CI_OUT)/depth

# Hand-off cases on the routed partition, which CI builds for the top's
# placement. Only the partition's views that the checks and cases read
# are written, with its functional SDC of the slow corner, which must
# first pass the check against the project's constraints, and its LEF,
# whose pins must stand where the layout has them.
CI_HANDOFF := $(CI_OUT)/handoff

# $(call ci_handoff_views,revision)
define ci_handoff_views
	+$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) REVISION=$(1) HANDOFF=$(CI_HANDOFF) HANDOFF_LEVELS=fxr_recon THREADS=1 \
	    $(addprefix $(CI_HANDOFF)/$(1)/fxr_recon/fxr_recon,.lef .pins.txt) \
	    $(addprefix $(CI_HANDOFF)/work/$(1)/fxr_recon/,lef_pins.txt standalone.func.SS.log)
	$(PYTHON) scripts/check_handoff_sdc.py --name "$(1) fxr_recon func SS" --output $(CI_HANDOFF)/work/$(1)/fxr_recon/check.func.SS.txt \
	    --pair SS $(CI_HANDOFF)/work/$(1)/fxr_recon/reference.func.SS.log $(CI_HANDOFF)/work/$(1)/fxr_recon/standalone.func.SS.log \
	    > /dev/null || { cat $(CI_HANDOFF)/work/$(1)/fxr_recon/check.func.SS.txt; exit 1; }
	grep -h "^HANDOFF SDC\|^LEF PINS" $(addprefix $(CI_HANDOFF)/work/$(1)/fxr_recon/,check.func.SS.txt lef_pins.txt)
endef

ci-handoff-cases: abstract-fxr_recon
	$(call ci_handoff_views,base)
	$(MAKE) --no-print-directory handoff-cases HANDOFF=$(CI_HANDOFF)

# The ECO partition, built from the routed base by make eco's partition
# stage, gets the same views and checks, and its pins must stand exactly
# where the base's do. The ECO top is not built.
CI_PIN_ORDER := $(CI_HANDOFF)/work/pin_order.fxr_recon.txt

ci-handoff-eco: ci-handoff-cases eco-abstract
	$(call ci_handoff_views,eco)
	$(PYTHON) scripts/pin_order.py compare $(CI_HANDOFF)/base/fxr_recon/fxr_recon.pins.txt \
	    $(CI_HANDOFF)/eco/fxr_recon/fxr_recon.pins.txt > $(CI_PIN_ORDER) || { cat $(CI_PIN_ORDER); exit 1; }
	cat $(CI_PIN_ORDER)
