# ----------------------------------------------------------------------
# signoff.mk    Sign-off of both levels and the hand-off views
# ----------------------------------------------------------------------

SIGNOFF_JOBS_RECON ?= 8
SIGNOFF_JOBS_TOP   ?= 4
HANDOFF            := $(B)/handoff

.PHONY: signoff signoff-fxr_recon signoff-fxr_top handoff

# The partition first, since the top's levels check reads its verdict.
# The top runs alone with fewer jobs to stay within the machine's memory.
signoff: layout
	$(MAKE) --no-print-directory signoff-fxr_recon
	$(MAKE) --no-print-directory signoff-fxr_top
	$(MAKE) --no-print-directory checks

signoff-fxr_recon:
	/usr/bin/time -v signoff run signoff/fxr_recon.toml -j $(SIGNOFF_JOBS_RECON) 2> $(B)/signoff-fxr_recon.time

signoff-fxr_top:
	/usr/bin/time -v signoff run signoff/fxr_top.toml -j $(SIGNOFF_JOBS_TOP) 2> $(B)/signoff-fxr_top.time
