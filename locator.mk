# ----------------------------------------------------------------------
# locator.mk    Multiframe lock bench with lost SF bits
# ----------------------------------------------------------------------

LOCATOR       := $(B)/locator
LOCATOR_JOBS  ?= 4
LOCATOR_BENCH := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv model/fxr_model_pkg.sv \
                 tb/fxr_tb_pkg.sv tb/fxr_demapper.sv tb/fxr_ring_master.sv tb/fxr_scoreboard.sv \
                 tests/fxr_locator_tb.sv
LOCATOR_CASE  := tests/cases/locator/last_sf_omf.patch

.PHONY: locator-bench locator-case

# $(call locator_build,out_dir,file list options)
define locator_build
	rm -rf $(1)/obj
	$(PYTHON) scripts/sim_file_list.py --design designs/fxr_top.json $(2) --output $(1)/files.f $(LOCATOR_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(LOCATOR_JOBS) \
	    --x-initial unique --x-assign unique --top-module fxr_locator_tb -Mdir $(1)/obj -o bench \
	    -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call locator_run,out_dir)
locator_run = $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1

# ----------------------------------------------------------------------
# Bench on the sources
# ----------------------------------------------------------------------

locator-bench:
	mkdir -p $(LOCATOR)/bench
	$(call locator_build,$(LOCATOR)/bench,)
	@log=$(LOCATOR)/bench/run.log; \
	$(call locator_run,$(LOCATOR)/bench); status=$$?; \
	grep '^lost\|^  partition\|^multiframe starts' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|^MISMATCH' $$log; then \
	    echo "ok    locator bench passed"; \
	else \
	    echo "FAIL  locator bench, exit status $$status"; grep -m 10 '^MISMATCH' $$log; tail -3 $$log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Refused case
# ----------------------------------------------------------------------

# The case puts back the rule that compared a multiframe start with the
# last overhead block found with SF = 1. The bench must fail on it with
# a mismatch in each of its three runs and a nonzero exit status.
locator-case:
	rm -rf $(LOCATOR)/case && mkdir -p $(LOCATOR)/case/rtl
	cp rtl/fxr_oh_locator.sv $(LOCATOR)/case/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(LOCATOR)/case -i $(CURDIR)/$(LOCATOR_CASE)
	$(call locator_build,$(LOCATOR)/case,--replace rtl/fxr_oh_locator.sv=$(LOCATOR)/case/rtl/fxr_oh_locator.sv)
	@log=$(LOCATOR)/case/run.log; \
	$(call locator_run,$(LOCATOR)/case); status=$$?; \
	if grep -q '^BENCH PASS' $$log; then \
	    echo "MISS  $(LOCATOR_CASE) passed"; exit 1; \
	elif [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "MISS  $(LOCATOR_CASE) did not finish with a failure, exit status $$status"; tail -5 $$log; exit 1; \
	fi; \
	for run in "lost in lock" "lost before index sync" "lost after index sync"; do \
	    if grep -q "^MISMATCH .* $$run: " $$log; then \
	        echo "ok    $(LOCATOR_CASE) refused, $$run: $$(grep -m 1 "^MISMATCH .* $$run: " $$log | sed 's/.* ns  [^:]*: //')"; \
	    else \
	        echo "MISS  $(LOCATOR_CASE) passed the run $$run"; exit 1; \
	    fi; \
	done
