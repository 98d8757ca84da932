# ----------------------------------------------------------------------
# signoff.mk    Sign-off of both levels, all three revisions
# ----------------------------------------------------------------------

SIGNOFF_JOBS_RECON ?= 5
SIGNOFF_JOBS_TOP   ?= 4
SIGNOFF_CONFIGS    := fxr_recon fxr_top fxr_recon_eco fxr_top_eco fxr_recon_deep fxr_top_deep

# Configurations run side by side in one wave, and the waves one after
# another. Each partition comes a wave ahead of its top, since the top's
# levels check reads the partition's report. The three partitions run
# with 5 jobs each, within the machine's 15 cores, and the three tops
# with 4 each, within its memory (about 7 GB for a base top and 16 GB
# for the deep one).
SIGNOFF_WAVES := fxr_recon,fxr_recon_eco,fxr_recon_deep fxr_top,fxr_top_eco,fxr_top_deep

.PHONY: signoff release $(addprefix signoff-,$(SIGNOFF_CONFIGS))

# Each run's output goes to build/signoff-NAME.log and its verdict is
# echoed. Every step runs even after a failure, so that one run shows all
# that is open, and the own checks follow. SIGNOFF_FLAGS=--record renews
# the rows of each configuration in runs/signoff.csv. Under make -n each
# run's commands are listed, and no log or verdict is written.
# $(call signoff_waves,target prefix)
define signoff_waves
	status=0; \
	for wave in $(SIGNOFF_WAVES); do \
	    $(if $(DRY_RUN),for config in $$(echo $$wave | tr , ' '); do $(MAKE) --no-print-directory $(1)$$config; done; continue;) \
	    pids=""; \
	    for config in $$(echo $$wave | tr , ' '); do \
	        $(MAKE) --no-print-directory $(1)$$config > $(B)/$(1)$$config.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || status=1; done; \
	    for config in $$(echo $$wave | tr , ' '); do \
	        echo "$(1)$$config: $$(grep -h 'SIGNOFF \|^release: ' $(B)/$(1)$$config.log | tail -1)"; \
	    done; \
	done
endef

signoff: layout eco layout-deep abstract-fxr_recon_deep
	+@$(call signoff_waves,signoff-); \
	for step in checks checks-eco checks-deep; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

# $(call signoff_jobs,configuration)
signoff_jobs = $(if $(filter fxr_top%,$(1)),$(SIGNOFF_JOBS_TOP),$(SIGNOFF_JOBS_RECON))

signoff-fxr_recon signoff-fxr_top signoff-fxr_recon_deep signoff-fxr_top_deep: signoff-%:
	/usr/bin/time -v signoff run signoff/$*.toml -j $(call signoff_jobs,$*) $(SIGNOFF_FLAGS) 2> $(B)/signoff-$*.time

# The release bars on each configuration, after a whole make signoff at
# the same commit and in the same order. Each run writes the level's
# usual report, since a top's levels check reads its partition's.
release-%:
	/usr/bin/time -v signoff run signoff/$*.toml --release -j $(call signoff_jobs,$*) 2> $(B)/release-$*.time

release:
	+@$(call signoff_waves,release-); \
	exit $$status
