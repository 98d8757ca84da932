# ----------------------------------------------------------------------
# eco.mk    Sources of the ECO revision
# ----------------------------------------------------------------------

ECO_SRC     := $(B)/eco/src
ECO_FOLDERS := rtl model tb sim tests/models
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(foreach folder,$(ECO_FOLDERS),$(wildcard $(folder)/*)) $(ECO_PATCHES)

.PHONY: eco-src

eco-src: $(ECO_SRC)/.applied

# The copy is made anew whenever the content of a source or a patch
# changes, or one is added or removed. A hunk must apply exactly,
# without fuzz, so that a patch made against an older main fails here
# instead of landing in the wrong place.
$(B)/eco/src.sum: FORCE
	$(call stamp,$@,$(ECO_INPUTS),)

$(ECO_SRC)/.applied: $(B)/eco/src.sum
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patches in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -rp rtl model tb sim $(ECO_SRC)/
	cp -rp tests/models $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	        || { echo "eco-src: $$patch does not apply to this checkout"; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------
# Testbench on the ECO sources
# ----------------------------------------------------------------------

ECO_BENCH    := $(B)/eco/bench
ECO_JOBS     ?= 4
ECO_RUNS     ?= workload mixed10 mixed1 fill ring reset_core reset_ring reset_both buffer lock masks spacing \
                resize eco_cases restart empty start_late start_rate restart_b
ECO_BENCH_TB := model/fxr_model_pkg.sv tb/fxr_tb_pkg.sv tb/fxr_demapper.sv tb/fxr_ring_master.sv \
                tb/fxr_scoreboard.sv tb/fxr_tb.sv

.PHONY: eco-bench eco-bench-cases eco-bench-case eco-bench-restart eco-restart-runs

# The C++ is compiled without optimization, which builds several times
# faster, and a run still takes seconds.
# $(call eco_bench_build,source_dir,out_dir)
define eco_bench_build
	mkdir -p $(2)
	{ echo $(1)/sim/fakeregfile_128x64.sv; echo $(1)/tests/models/ICGx1_ASAP7_75t_L.sv; \
	  $(call sources_of,$(1)/rtl); printf '$(1)/%s\n' $(ECO_BENCH_TB); } > $(2)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(ECO_JOBS) \
	    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	    --x-initial unique --x-assign unique --top-module fxr_tb -I$(1)/tb -Mdir $(2)/obj -o bench \
	    -f $(2)/files.f > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }
endef

# Up to ECO_JOBS runs at a time, each on one thread. A run that stops
# without BENCH PASS fails, a crash included.
# $(call eco_bench_runs,runs)
define eco_bench_runs
	@printf '%s\n' $(1) | xargs -P $(ECO_JOBS) -I {} \
	    sh -c '$(ECO_BENCH)/obj/bench +test={} > $(ECO_BENCH)/run.{}.log 2>&1' || true
	@failed=; for run in $(1); do \
	    log=$(ECO_BENCH)/run.$$run.log; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "ok    $$run $$(grep -h '^FIGURE' $$log)"; \
	    else \
	        echo "FAIL  $$run: $$(grep -m 1 '^MISMATCH' $$log)"; failed=1; \
	    fi; \
	done; test -z "$$failed"
endef

# Every run of the base bench and the ECO runs, on the ECO sources
eco-bench: eco-src
	$(call eco_bench_build,$(ECO_SRC),$(ECO_BENCH))
	$(call eco_bench_runs,$(ECO_RUNS))

# Restarts that take a pending switch, and the case that puts back the
# take at the boundary and the centring on the old ratio. The case's
# bench is built beside the runs' bench when make runs with -j.
ECO_RESTART_RUNS := start_late start_rate restart_b
ECO_RESTART_CASE := take_boundary.start_late

eco-bench-restart: eco-restart-runs eco-case-$(ECO_RESTART_CASE)

eco-restart-runs: eco-src
	$(call eco_bench_build,$(ECO_SRC),$(ECO_BENCH))
	$(call eco_bench_runs,$(ECO_RESTART_RUNS))

# Each case is a patch on the ECO sources, named by the run that must
# refuse it (base_select.resize.patch is refused by +test=resize).
ECO_CASES     := $(wildcard tests/cases/eco/*.patch)
ECO_CASE_NAME  = $(basename $(notdir $(CASE)))
ECO_CASE_RUN   = $(lastword $(subst ., ,$(ECO_CASE_NAME)))
ECO_CASE_DIR   = $(B)/eco/cases/$(ECO_CASE_NAME)

ECO_CASE_RUNS := $(addprefix eco-case-,$(notdir $(basename $(ECO_CASES))))

.PHONY: $(ECO_CASE_RUNS)

# One target per case, so that make -j builds several cases at once
eco-bench-cases: $(ECO_CASE_RUNS)
	@test -n "$(ECO_CASES)" || { echo "eco-bench-cases: no cases in tests/cases/eco"; exit 1; }

$(ECO_CASE_RUNS): eco-case-%: eco-src
	@$(MAKE) --no-print-directory eco-bench-case CASE=tests/cases/eco/$*.patch

eco-bench-case: eco-src
	rm -rf $(ECO_CASE_DIR) && mkdir -p $(ECO_CASE_DIR)
	cp -rp $(ECO_SRC) $(ECO_CASE_DIR)/src
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_CASE_DIR)/src -i $(CURDIR)/$(CASE)
	$(call eco_bench_build,$(ECO_CASE_DIR)/src,$(ECO_CASE_DIR))
	@log=$(ECO_CASE_DIR)/run.log; \
	if $(ECO_CASE_DIR)/obj/bench +test=$(ECO_CASE_RUN) > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "MISS  $(ECO_CASE_NAME) passed"; exit 1; \
	elif grep -q '^BENCH FAIL' $$log && grep -q '^MISMATCH' $$log; then \
	    echo "ok    $(ECO_CASE_NAME) refused: $$(grep -m 1 '^MISMATCH' $$log)"; \
	else \
	    echo "MISS  $(ECO_CASE_NAME) did not finish"; tail -5 $$log; exit 1; \
	fi
