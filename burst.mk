# ----------------------------------------------------------------------
# burst.mk    Demapper burst case and headroom of both buffer depths
# ----------------------------------------------------------------------

BURST       := $(B)/burst
BURST_JOBS  ?= 8
BURST_BENCH := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv model/fxr_model_pkg.sv \
               tb/fxr_tb_pkg.sv tb/fxr_demapper.sv tb/fxr_ring_master.sv tb/fxr_scoreboard.sv \
               tests/fxr_burst_tb.sv

# The base has no define. The deep build takes its defines from the
# derivative's own design description.
BURST_DEFINES_fxr_top      :=
BURST_DEFINES_fxr_top_deep := $(shell $(PYTHON) -c 'import json; print(" ".join(f"{name}={value}" for name, value in json.load(open("designs/fxr_top_deep.json"))["defines"].items()))')

# $(call burst_sim,design,plusargs,log)
burst_sim = $(call bench_run,$(BURST)/$(1)/files.f,fxr_burst_tb,$(BURST_DEFINES_$(1)),$(BURST)/$(1)/cache,$(2),$(3))

.PHONY: burst-case burst-headroom

$(BURST)/%/files.f: FORCE
	$(PYTHON) scripts/sim_file_list.py --design designs/$*.json --output $@ $(BURST_BENCH)

# ----------------------------------------------------------------------
# Burst case
# ----------------------------------------------------------------------

# One burst at each of k = 20, 10 and 1, with an excess midway between
# the two depths' headroom. The deep buffer must pass. The base must
# fail, and only on a buffer breach at every k.
burst-case: $(BURST)/fxr_top/files.f $(BURST)/fxr_top_deep/files.f
	@test -n "$(BURST_DEFINES_fxr_top_deep)" || { echo "MISS  designs/fxr_top_deep.json has no defines"; exit 1; }
	@status=0; \
	deep=$(BURST)/fxr_top_deep/case.log; \
	$(call burst_sim,fxr_top_deep,+run=case,$$deep); \
	if grep -q '^BENCH PASS' $$deep && ! grep -q '^BENCH FAIL\|^MISMATCH' $$deep; then \
	    echo "ok    deep buffer rode the bursts"; grep '^  burst at' $$deep; \
	else \
	    echo "MISS  deep buffer failed the bursts"; grep -m 10 '^MISMATCH' $$deep; tail -3 $$deep; status=1; \
	fi; \
	base=$(BURST)/fxr_top/case.log; \
	$(call burst_sim,fxr_top,+run=case,$$base); \
	if grep -q '^BENCH PASS' $$base; then \
	    echo "MISS  base buffer rode the bursts"; status=1; \
	elif ! grep -q '^BENCH FAIL' $$base; then \
	    echo "MISS  base run did not finish"; tail -5 $$base; status=1; \
	elif grep '^MISMATCH' $$base | grep -v 'group fell after\|buffer breach, BREACH' | grep -q .; then \
	    echo "MISS  base run failed for another reason"; grep '^MISMATCH' $$base | grep -v 'group fell after\|buffer breach, BREACH'; status=1; \
	else \
	    for slots in 20 10 1; do \
	        if grep -q "burst at k = $$slots: buffer breach" $$base; then \
	            echo "ok    base refused: $$(grep -m 1 "burst at k = $$slots: group fell" $$base | sed 's/.* ns  //')"; \
	        else \
	            echo "MISS  base held the burst at k = $$slots"; status=1; \
	        fi; \
	    done; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Headroom search
# ----------------------------------------------------------------------

# Longest burst and pause without a breach at k = 20, 10 and 1, for each
# depth, by bisection over their length in cycles
burst-headroom: $(BURST)/fxr_top/files.f $(BURST)/fxr_top_deep/files.f
	rm -rf $(BURST)/headroom
	$(PYTHON) tests/burst_headroom.py --out $(BURST)/headroom --jobs $(BURST_JOBS) \
	    --run '512=$(call burst_sim,fxr_top,{plusargs},{log})' \
	    --run '1024=$(call burst_sim,fxr_top_deep,{plusargs},{log})'
