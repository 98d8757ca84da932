# ----------------------------------------------------------------------
# signoff.mk    Sign-off of both levels and both revisions
# ----------------------------------------------------------------------

SIGNOFF_JOBS_RECON ?= 8
SIGNOFF_JOBS_TOP   ?= 4
SIGNOFF_CONFIGS    := fxr_recon fxr_top fxr_recon_eco fxr_top_eco

.PHONY: signoff signoff-fxr_recon signoff-fxr_top release

# The two partitions first, side by side, then the two tops, since each
# top's levels check reads its partition's report. A top runs with fewer
# jobs to stay within the machine's memory. Each run's output goes to
# build/signoff-NAME.log and its verdict is echoed. Every step runs even
# after a failure, so that one run shows all that is open, and the own
# checks follow. SIGNOFF_FLAGS=--record renews runs/signoff.csv. Under
# make -n each run's commands are listed, and no log or verdict is
# written.
# $(call signoff_pairs,target prefix)
define signoff_pairs
	status=0; \
	for pair in "fxr_recon fxr_recon_eco" "fxr_top fxr_top_eco"; do \
	    $(if $(DRY_RUN),for config in $$pair; do $(MAKE) --no-print-directory $(1)$$config; done; continue;) \
	    pids=""; \
	    for config in $$pair; do \
	        $(MAKE) --no-print-directory $(1)$$config > $(B)/$(1)$$config.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for config in $$pair; do echo "$(1)$$config: $$(grep -h 'SIGNOFF \|^release: ' $(B)/$(1)$$config.log | tail -1)"; done; \
	done
endef

signoff: layout eco
	+@$(call signoff_pairs,signoff-); \
	for step in checks checks-eco; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

signoff-fxr_recon:
	/usr/bin/time -v signoff run signoff/fxr_recon.toml -j $(SIGNOFF_JOBS_RECON) $(SIGNOFF_FLAGS) 2> $(B)/signoff-fxr_recon.time

signoff-fxr_top:
	/usr/bin/time -v signoff run signoff/fxr_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) 2> $(B)/signoff-fxr_top.time

# The release bars on each configuration, after a whole make signoff at
# the same commit and in the same order. Each run writes the level's
# usual report, since a top's levels check reads its partition's.
release-%:
	jobs=$(SIGNOFF_JOBS_RECON); case $* in fxr_top*) jobs=$(SIGNOFF_JOBS_TOP);; esac; \
	/usr/bin/time -v signoff run signoff/$*.toml --release -j $$jobs 2> $(B)/release-$*.time

release:
	+@$(call signoff_pairs,release-); \
	exit $$status
