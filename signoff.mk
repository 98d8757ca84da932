# ----------------------------------------------------------------------
# signoff.mk    Sign-off of both levels and both revisions
# ----------------------------------------------------------------------

SIGNOFF_JOBS_RECON ?= 8
SIGNOFF_JOBS_TOP   ?= 4
SIGNOFF_CONFIGS    := fxr_recon fxr_top fxr_recon_eco fxr_top_eco

.PHONY: signoff signoff-fxr_recon signoff-fxr_top release

# Base partition, base top, ECO partition and ECO top, in series: each
# top's levels check reads its partition's report, and a top runs alone
# with fewer jobs to stay within the machine's memory. Every step runs
# even after a failure, so that one run shows all that is open.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: layout eco
	@status=0; \
	for step in $(addprefix signoff-,$(SIGNOFF_CONFIGS)) checks checks-eco; do \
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
release:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    jobs=$(SIGNOFF_JOBS_RECON); case $$config in fxr_top*) jobs=$(SIGNOFF_JOBS_TOP);; esac; \
	    /usr/bin/time -v signoff run signoff/$$config.toml --release -j $$jobs \
	        2> $(B)/release-$$config.time || { echo "release: $$config failed"; status=1; }; \
	done; \
	exit $$status
