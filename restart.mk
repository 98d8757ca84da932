# ----------------------------------------------------------------------
# restart.mk    Read-side restart bench after a calendar change
# ----------------------------------------------------------------------

RESTART       := $(B)/restart
RESTART_JOBS  ?= 4
RESTART_BENCH := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv model/fxr_model_pkg.sv \
                 tb/fxr_tb_pkg.sv tb/fxr_demapper.sv tb/fxr_ring_master.sv tb/fxr_scoreboard.sv \
                 tests/fxr_restart_tb.sv
RESTART_CASE  := tests/cases/restart/no_hold.patch
RESTART_RUNS  := k1 k2

.PHONY: restart-bench restart-case

# $(call restart_build,out_dir,file list options)
define restart_build
	rm -rf $(1)/obj
	$(PYTHON) scripts/sim_file_list.py --design designs/fxr_top.json $(2) --output $(1)/files.f $(RESTART_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(RESTART_JOBS) \
	    --x-initial unique --x-assign unique --top-module fxr_restart_tb -Mdir $(1)/obj -o bench \
	    -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call restart_run,out_dir)
restart_run = $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1

# ----------------------------------------------------------------------
# Bench on the sources
# ----------------------------------------------------------------------

restart-bench:
	mkdir -p $(RESTART)/bench
	$(call restart_build,$(RESTART)/bench,)
	@log=$(RESTART)/bench/run.log; \
	$(call restart_run,$(RESTART)/bench); status=$$?; \
	grep '^run ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|^MISMATCH' $$log; then \
	    echo "ok    restart bench passed"; \
	else \
	    echo "FAIL  restart bench, exit status $$status"; grep -m 10 '^MISMATCH' $$log; tail -3 $$log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Refused case
# ----------------------------------------------------------------------

# The case drops the hold of the read side after a divider restart, so
# that a start recorded on the old ratio is kept across a select write.
# The bench must fail on it with a mismatch in both runs and a nonzero
# exit status.
restart-case:
	rm -rf $(RESTART)/case && mkdir -p $(RESTART)/case/rtl
	cp rtl/fxr_recon.sv $(RESTART)/case/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(RESTART)/case -i $(CURDIR)/$(RESTART_CASE)
	$(call restart_build,$(RESTART)/case,--replace rtl/fxr_recon.sv=$(RESTART)/case/rtl/fxr_recon.sv)
	@log=$(RESTART)/case/run.log; \
	$(call restart_run,$(RESTART)/case); status=$$?; \
	grep '^run ' $$log; \
	if grep -q '^BENCH PASS' $$log; then \
	    echo "MISS  $(RESTART_CASE) passed"; exit 1; \
	elif [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "MISS  $(RESTART_CASE) did not finish with a failure, exit status $$status"; tail -5 $$log; exit 1; \
	fi; \
	for run in $(RESTART_RUNS); do \
	    if grep -q "^MISMATCH .* $$run: " $$log; then \
	        echo "ok    $(RESTART_CASE) refused, $$run: $$(grep -m 1 "^MISMATCH .* $$run: " $$log | sed 's/.* ns  [^:]*: //')"; \
	    else \
	        echo "MISS  $(RESTART_CASE) passed the run $$run"; exit 1; \
	    fi; \
	done
