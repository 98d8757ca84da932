# ----------------------------------------------------------------------
# mf_next.mk    Multiframe start predictor bench over the ring
# ----------------------------------------------------------------------

MF_NEXT       := $(B)/mf_next
MF_NEXT_JOBS  ?= 4
MF_NEXT_BENCH := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv model/fxr_model_pkg.sv \
                 tb/fxr_tb_pkg.sv tb/fxr_demapper.sv tb/fxr_ring_master.sv tb/fxr_scoreboard.sv \
                 tests/fxr_mf_next_tb.sv
MF_NEXT_CASE  := tests/cases/mf_next/ahead_two.patch
MF_NEXT_RUNS  := s1 s2

.PHONY: mf-next-bench mf-next-case

# $(call mf_next_build,out_dir,file list options)
define mf_next_build
	rm -rf $(1)/obj
	$(PYTHON) scripts/sim_file_list.py --design designs/fxr_top.json $(2) --output $(1)/files.f $(MF_NEXT_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(MF_NEXT_JOBS) \
	    --x-initial unique --x-assign unique --top-module fxr_mf_next_tb -Mdir $(1)/obj -o bench \
	    -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call mf_next_run,out_dir)
mf_next_run = $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1

# ----------------------------------------------------------------------
# Bench on the sources
# ----------------------------------------------------------------------

mf-next-bench:
	mkdir -p $(MF_NEXT)/bench
	$(call mf_next_build,$(MF_NEXT)/bench,)
	@log=$(MF_NEXT)/bench/run.log; \
	$(call mf_next_run,$(MF_NEXT)/bench); status=$$?; \
	grep '^run ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|^MISMATCH' $$log; then \
	    echo "ok    multiframe start predictor bench passed"; \
	else \
	    echo "FAIL  multiframe start predictor bench, exit status $$status"; grep -m 10 '^MISMATCH' $$log; tail -3 $$log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Refused case
# ----------------------------------------------------------------------

# The case raises MF_NEXT in most two-lane cycles of the last round
# before a multiframe start, besides the one cycle ahead of it. The
# bench must fail on it with a mismatch in each run and a nonzero exit
# status.
mf-next-case:
	rm -rf $(MF_NEXT)/case && mkdir -p $(MF_NEXT)/case/rtl
	cp rtl/fxr_position.sv $(MF_NEXT)/case/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(MF_NEXT)/case -i $(CURDIR)/$(MF_NEXT_CASE)
	$(call mf_next_build,$(MF_NEXT)/case,--replace rtl/fxr_position.sv=$(MF_NEXT)/case/rtl/fxr_position.sv)
	@log=$(MF_NEXT)/case/run.log; \
	$(call mf_next_run,$(MF_NEXT)/case); status=$$?; \
	grep '^run ' $$log; \
	if grep -q '^BENCH PASS' $$log; then \
	    echo "MISS  $(MF_NEXT_CASE) passed"; exit 1; \
	elif [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "MISS  $(MF_NEXT_CASE) did not finish with a failure, exit status $$status"; tail -5 $$log; exit 1; \
	fi; \
	for run in $(MF_NEXT_RUNS); do \
	    if grep -q "^MISMATCH .* $$run: " $$log; then \
	        echo "ok    $(MF_NEXT_CASE) refused, $$run: $$(grep -m 1 "^MISMATCH .* $$run: " $$log | sed 's/.* ns  [^:]*: //')"; \
	    else \
	        echo "MISS  $(MF_NEXT_CASE) passed the run $$run"; exit 1; \
	    fi; \
	done
