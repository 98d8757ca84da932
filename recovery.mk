# ----------------------------------------------------------------------
# recovery.mk    Map of hold cells, repair buffers and their power
# ----------------------------------------------------------------------

MAP := $(B)/map

.PHONY: recovery-map

# From the built stages of both levels and the sign-off power runs
recovery-map:
	@for level in fxr_recon fxr_top; do \
	    mkdir -p $(MAP)/$$level; \
	    for stage in clock global; do \
	        $(call check_session,scripts/stage_def.tcl,$(MAP)/$$level/$$stage.def.log,DB=$(B)/$$level/$$stage.odb OUT=$(MAP)/$$level/$$stage.def) \
	            || { tail -5 $(MAP)/$$level/$$stage.def.log; exit 1; }; \
	    done; \
	    $(call check_session,scripts/hold_before_repair.tcl,$(MAP)/$$level/hold_before.log,LEVEL=$$level RESULTS=$(B)/$$level OUT=$(MAP)/$$level/hold_before.tsv) \
	        || { tail -5 $(MAP)/$$level/hold_before.log; exit 1; }; \
	    $(PYTHON) scripts/recovery_map.py --level $$level --floorplan $(B)/$$level/floorplan.def \
	        --stage place=$(B)/$$level/place.def --stage clock=$(MAP)/$$level/clock.def \
	        --stage global=$(MAP)/$$level/global.def --final $(B)/$$level/final.def \
	        --hold-before $(MAP)/$$level/hold_before.tsv --power $(SIGNOFF_OUT)/$$level/power/instances.tsv \
	        > $(MAP)/$$level.rst || exit 1; \
	    cat $(MAP)/$$level.rst; \
	done
