# ----------------------------------------------------------------------
# mf_next_recon.mk    Partition bench of the multiframe start flag
# ----------------------------------------------------------------------

MF_NEXT_RECON       := $(B)/mf_next_recon
MF_NEXT_RECON_JOBS  ?= 4
MF_NEXT_RECON_BENCH := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv model/fxr_model_pkg.sv \
                       tb/fxr_tb_pkg.sv tb/fxr_demapper.sv tests/fxr_recon_mf_next_tb.sv
MF_NEXT_RECON_CASE  := tests/cases/mf_next/ahead_two.patch
MF_NEXT_RECON_RUNS  := k20 k14 k1 n2 n2k9 n3k17

.PHONY: mf-next-recon-bench mf-next-recon-case

# $(call mf_next_recon_build,out_dir,file list options)
define mf_next_recon_build
	rm -rf $(1)/obj
	$(PYTHON) scripts/sim_file_list.py --design designs/fxr_recon.json $(2) --output $(1)/files.f $(MF_NEXT_RECON_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(MF_NEXT_RECON_JOBS) \
	    --x-initial unique --x-assign unique --top-module fxr_recon_mf_next_tb -Mdir $(1)/obj -o bench \
	    -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -30 $(1)/build.log; exit 1; }
endef

# $(call mf_next_recon_run,out_dir)
mf_next_recon_run = $(1)/obj/bench +verilator+rand+reset+2 +verilator+seed+1 > $(1)/run.log 2>&1

# ----------------------------------------------------------------------
# Bench on the sources
# ----------------------------------------------------------------------

mf-next-recon-bench:
	mkdir -p $(MF_NEXT_RECON)/bench
	$(call mf_next_recon_build,$(MF_NEXT_RECON)/bench,)
	@log=$(MF_NEXT_RECON)/bench/run.log; \
	$(call mf_next_recon_run,$(MF_NEXT_RECON)/bench); status=$$?; \
	grep '^run ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL\|^MISMATCH' $$log; then \
	    echo "ok    multiframe start flag bench passed"; \
	else \
	    echo "FAIL  multiframe start flag bench, exit status $$status"; grep -m 10 '^MISMATCH' $$log; tail -3 $$log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Refused case
# ----------------------------------------------------------------------

# The case raises the flag in most two-lane cycles of the last round
# before a multiframe start. The bench must fail on it with a
# mismatch in every run and a nonzero exit status.
mf-next-recon-case:
	rm -rf $(MF_NEXT_RECON)/case && mkdir -p $(MF_NEXT_RECON)/case/rtl
	cp rtl/fxr_position.sv $(MF_NEXT_RECON)/case/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(MF_NEXT_RECON)/case -i $(CURDIR)/$(MF_NEXT_RECON_CASE)
	$(call mf_next_recon_build,$(MF_NEXT_RECON)/case,--replace rtl/fxr_position.sv=$(MF_NEXT_RECON)/case/rtl/fxr_position.sv)
	@log=$(MF_NEXT_RECON)/case/run.log; \
	$(call mf_next_recon_run,$(MF_NEXT_RECON)/case); status=$$?; \
	grep '^run ' $$log; \
	if grep -q '^BENCH PASS' $$log; then \
	    echo "MISS  $(MF_NEXT_RECON_CASE) passed"; exit 1; \
	elif [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "MISS  $(MF_NEXT_RECON_CASE) did not finish with a failure, exit status $$status"; tail -5 $$log; exit 1; \
	fi; \
	for run in $(MF_NEXT_RECON_RUNS); do \
	    if grep -q "^MISMATCH .* $$run: " $$log; then \
	        echo "ok    $(MF_NEXT_RECON_CASE) refused, $$run: $$(grep -m 1 "^MISMATCH .* $$run: " $$log | sed 's/.* ns  [^:]*: //')"; \
	    else \
	        echo "MISS  $(MF_NEXT_RECON_CASE) passed the run $$run"; exit 1; \
	    fi; \
	done
