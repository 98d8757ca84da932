# ----------------------------------------------------------------------
# deep.mk    Own checks of the deep-buffer derivative
# ----------------------------------------------------------------------

# The checks read each level under its base name, through links in
# build/deep to the derivative's build folders, and take the sign-off
# outputs under the _deep names. Every check remakes the links and
# refuses a partition whose settings name another level, and a top whose
# layout was not made on the deep partition's views. (The top's settings
# name fxr_top at both depths.)
DEEP_LEVELS := $(B)/deep
DEEP_CHECKS := $(CHECKS)/deep
DEEP_DEPTH  := $(patsubst FXR_EB_DEPTH=%,%,$(filter FXR_EB_DEPTH=%,$(DEEP_DEFINES)))
DEEP_MACROS := $(shell echo $$(( $(DEEP_DEPTH) / 128 )))
DEEP_PROBE  := tests/cases/xprop/depth_probe.sv

# The plan gives spare group counts for the base outline alone, so the
# derivative's are reported and its register distances judged.
DEEP_SETTINGS := CHECKS=$(DEEP_CHECKS) CHECK_LEVELS=$(DEEP_LEVELS) CHECK_STAGE=final SIGNOFF_SUFFIX=_deep \
                 CHECK_REVISION=deep CHECK_PARTITION_MACROS=$(DEEP_MACROS) CHECK_SPARE_GROUPS=report

DEEP_XPROP_DESIGN := designs/fxr_top_deep.json
DEEP_XPROP_BENCH  := $(XPROP_BENCH) $(DEEP_PROBE)
DEEP_XPROP        := CHECKS=$(DEEP_CHECKS) XPROP_DESIGN=$(DEEP_XPROP_DESIGN) XPROP_BENCH="$(DEEP_XPROP_BENCH)" \
                     XPROP_PLUSARGS=+xprop_depth=$(DEEP_DEPTH)

.PHONY: deep-levels checks-deep checks-deep-cases flat-timing-deep check-targets-deep xprop-deep scan-shift-deep \
        check-floorplan-deep flat-timing-deep-run-case xprop-deep-cases xprop-deep-depth-case scan-shift-deep-cases \
        check-floorplan-deep-case

DEEP_CHECK_NAMES := flat-timing check-targets xprop scan-shift check-floorplan

checks-deep:
	$(call run_checks,$(DEEP_CHECKS),$(DEEP_CHECK_NAMES),-deep)
	$(PYTHON) scripts/check_summary.py --checks $(DEEP_CHECKS) --pending signoff/pending --revision deep \
	    --suffix=-deep --own-keys $(DEEP_CHECK_NAMES)

checks-deep-cases: flat-timing-cases check-targets-cases check-summary-cases flat-timing-deep-run-case \
                   xprop-deep-cases xprop-deep-depth-case scan-shift-deep-cases check-floorplan-deep-case

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

deep-levels: $(B)/fxr_top_deep/final.gds $(DEEP_ABSTRACT)/fxr_recon.SS.lib
	@test -n "$(DEEP_DEPTH)" || { echo "deep checks: DEEP_DEFINES gives no FXR_EB_DEPTH"; exit 1; }
	@mkdir -p $(DEEP_LEVELS)
	@for level in fxr_recon fxr_top; do \
	    ln -sfn ../$${level}_deep $(DEEP_LEVELS)/$$level; \
	done
	@grep -Eqx "level +fxr_recon_deep" $(DEEP_LEVELS)/fxr_recon/settings.txt \
	    || { echo "deep checks: $(DEEP_LEVELS)/fxr_recon/settings.txt does not name fxr_recon_deep"; exit 1; }
	@grep -q "  build/fxr_recon_deep/abstract/fxr_recon.lef$$" $(DEEP_LEVELS)/fxr_top/final.sum \
	    || { echo "deep checks: $(DEEP_LEVELS)/fxr_top was not laid out on $(DEEP_ABSTRACT)/fxr_recon.lef"; exit 1; }
	@echo "deep checks: $(DEEP_LEVELS) holds fxr_recon_deep and fxr_top_deep, $(DEEP_DEPTH) blocks in $(DEEP_MACROS) macros a partition"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

flat-timing-deep: deep-levels
	$(MAKE) --no-print-directory flat-timing $(DEEP_SETTINGS)

check-targets-deep: deep-levels
	$(MAKE) --no-print-directory check-targets $(DEEP_SETTINGS)

scan-shift-deep: deep-levels
	$(MAKE) --no-print-directory scan-shift $(DEEP_SETTINGS)

# The probe, bound into each partition's elastic buffer, stops the run
# at time zero unless the buffer was elaborated at the derivative's
# depth, and reports each one that was.
xprop-deep:
	@test -n "$(DEEP_DEPTH)" || { echo "xprop-deep: DEEP_DEFINES gives no FXR_EB_DEPTH"; exit 1; }
	$(MAKE) --no-print-directory xprop $(DEEP_XPROP)
	@grep "^xprop depth: " $(DEEP_CHECKS)/xprop/run.log
	@test "$$(grep -c '^xprop depth: .* holds $(DEEP_DEPTH) blocks' $(DEEP_CHECKS)/xprop/run.log)" = 4 \
	    || { echo "xprop-deep: the probe did not report four buffers of $(DEEP_DEPTH) blocks"; exit 1; }

# Both levels, each to its end, in the floorplan check that CI runs on
# the base levels
check-floorplan-deep: deep-levels
	@status=0; for level in fxr_recon fxr_top; do \
	    $(PYTHON) scripts/check_floorplan.py --level $${level}_deep --floorplan $(DEEP_LEVELS)/$$level/floorplan.def \
	        --placed $(DEEP_LEVELS)/$$level/place.def --settings $(DEEP_LEVELS)/$$level/settings.txt \
	        --lef-dir $(PLATFORM_DIR)/lef $$(test $$level = fxr_top && echo $(DEEP_LEVELS)/fxr_recon/abstract/fxr_recon.lef) \
	        || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# The deep layouts timed with clk at 900 ps must show negative slack
flat-timing-deep-run-case: deep-levels
	$(MAKE) --no-print-directory flat-timing-run-case $(DEEP_SETTINGS)

# The reset cases of the base, each on the deep sources with the probe
xprop-deep-cases:
	$(MAKE) --no-print-directory xprop-cases $(DEEP_XPROP)

# The deep file list without its defines must stop at the probe, which
# finds the base depth.
DEEP_NO_DEFINES := $(DEEP_CHECKS)/cases/no_defines

xprop-deep-depth-case:
	$(PYTHON) scripts/sim_file_list.py --design $(DEEP_XPROP_DESIGN) --plusarg +xprop_depth=$(DEEP_DEPTH) \
	    --output $(DEEP_NO_DEFINES)/files.f $(DEEP_XPROP_BENCH)
	@grep -q '^+define+FXR_EB_DEPTH=$(DEEP_DEPTH)$$' $(DEEP_NO_DEFINES)/files.f \
	    || { echo "MISS  no_defines: the deep file list has no +define+FXR_EB_DEPTH=$(DEEP_DEPTH)"; exit 1; }
	grep -v '^+define+' $(DEEP_NO_DEFINES)/files.f > $(DEEP_NO_DEFINES)/cut.f
	@if $(call check_sim,$(DEEP_NO_DEFINES)/cut.f,fxr_xprop_tb,$(CHECK_SEED),$(DEEP_NO_DEFINES)/run.log); then \
	    echo "MISS  no_defines passed"; exit 1; \
	elif grep -q "xprop depth: .* holds 512 blocks in 4 macros, expected $(DEEP_DEPTH)" $(DEEP_NO_DEFINES)/run.log; then \
	    echo "ok    no_defines refused: $$(grep -m 1 'xprop depth: ' $(DEEP_NO_DEFINES)/run.log | sed 's/.*xprop depth: //')"; \
	else \
	    echo "MISS  no_defines failed for another reason"; tail -3 $(DEEP_NO_DEFINES)/run.log; exit 1; \
	fi

# A broken chain of the deep partition's netlist must fail
scan-shift-deep-cases: deep-levels
	$(MAKE) --no-print-directory scan-shift-cases $(DEEP_SETTINGS)

# The deep partition's layout with settings that name the base level
DEEP_FLOORPLAN_CASE := $(DEEP_CHECKS)/cases/base_settings

check-floorplan-deep-case: deep-levels
	mkdir -p $(DEEP_FLOORPLAN_CASE)
	sed 's/^level \( *\)fxr_recon_deep$$/level \1fxr_recon/' $(DEEP_LEVELS)/fxr_recon/settings.txt \
	    > $(DEEP_FLOORPLAN_CASE)/settings.txt
	@if $(PYTHON) scripts/check_floorplan.py --level fxr_recon_deep --floorplan $(DEEP_LEVELS)/fxr_recon/floorplan.def \
	        --placed $(DEEP_LEVELS)/fxr_recon/place.def --settings $(DEEP_FLOORPLAN_CASE)/settings.txt \
	        --lef-dir $(PLATFORM_DIR)/lef > $(DEEP_FLOORPLAN_CASE)/run.log 2>&1; then \
	    echo "MISS  base_settings passed"; exit 1; \
	elif grep -q "^FAIL  settings level: fxr_recon for fxr_recon_deep" $(DEEP_FLOORPLAN_CASE)/run.log; then \
	    echo "ok    base_settings refused: $$(grep -m 1 '^FAIL  settings level' $(DEEP_FLOORPLAN_CASE)/run.log | cut -c7-)"; \
	else \
	    echo "MISS  base_settings failed for another reason"; grep "^FAIL" $(DEEP_FLOORPLAN_CASE)/run.log; exit 1; \
	fi
