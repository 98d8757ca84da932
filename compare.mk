# ----------------------------------------------------------------------
# compare.mk    Reference RTL and the cycle-by-cycle comparison
# ----------------------------------------------------------------------

include tools/compare.mk

REFERENCE_COMMIT ?= 7d959f0
REFERENCE_DIR    := ref/rtl
COMPARE          := $(B)/compare
COMPARE_SEEDS    ?= 1 2 3 4
COMPARE_JOBS     := 4

COMPARE_MODELS   := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv
COMPARE_BENCH    := tests/fxr_compare_tb.vlt model/fxr_model_pkg.sv tb/fxr_tb_pkg.sv tests/fxr_compare_tb.sv
COMPARE_CASES    := $(wildcard tests/cases/compare/*.sed)

.PHONY: reference compare compare-cases compare-case compare-equivalence compare-equivalence-case

# Packages first, then the other sources of a folder
sources_of     = { ls $(1)/*_pkg.sv; ls $(1)/*.sv | grep -v '_pkg\.sv$$'; }
reference_rtl  = $(abspath $(wildcard $(1)/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(1)/*.sv)) rtl/fxr_sram_2p.sv)

# ----------------------------------------------------------------------
# Reference copy
# ----------------------------------------------------------------------

# The copy is written anew from the commit, and git must then see no
# change against the committed copy.
reference:
	scripts/make_reference.sh $(REFERENCE_COMMIT) $(REFERENCE_DIR)
	mkdir -p $(COMPARE)
	{ $(call sources_of,rtl); $(call sources_of,$(REFERENCE_DIR)); printf '%s\n' $(COMPARE_MODELS); } > $(COMPARE)/lint.f
	verilator --lint-only --timescale 1ns/1ps -Wno-MULTITOP -f $(COMPARE)/lint.f > $(COMPARE)/lint.log 2>&1 \
	    || { tail -20 $(COMPARE)/lint.log; exit 1; }
	@changed=$$(git --no-optional-locks status --porcelain -- $(REFERENCE_DIR)); \
	if [ -n "$$changed" ]; then \
	    echo "reference: $(REFERENCE_DIR) differs from the committed copy:"; echo "$$changed"; exit 1; \
	fi
	@echo "reference: $(REFERENCE_DIR) is commit $(REFERENCE_COMMIT) and lints with rtl/"

# ----------------------------------------------------------------------
# Comparison testbench
# ----------------------------------------------------------------------

# $(call compare_build,reference_dir,out_dir)
define compare_build
	mkdir -p $(2)
	$(PYTHON) scripts/sim_file_list.py --design designs/fxr_recon.json --output $(2)/current.f
	{ cat $(2)/current.f; $(call sources_of,$(1)); printf '%s\n' $(COMPARE_MODELS) $(COMPARE_BENCH); } > $(2)/files.f
	verilator --binary --timing --no-sched-zero-delay --timescale 1ns/1ps -j $(COMPARE_JOBS) --top-module fxr_compare_tb \
	    -Mdir $(2)/obj -o compare_tb -f $(2)/files.f > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }
endef

# $(call compare_run,out_dir,seed)
compare_run = $(1)/obj/compare_tb +seed=$(2) > $(1)/run.$(2).log 2>&1

compare:
	$(call compare_build,$(REFERENCE_DIR),$(COMPARE)/bench)
	@for seed in $(COMPARE_SEEDS); do \
	    log=$(COMPARE)/bench/run.$$seed.log; \
	    $(call compare_run,$(COMPARE)/bench,$$seed) \
	        || { grep -m 20 '^MISMATCH\|^compare:' $$log; tail -3 $$log; exit 1; }; \
	    grep '^compare:\|^BENCH' $$log; \
	    grep -q '^BENCH PASS' $$log || exit 1; \
	done

# Each case changes a scratch copy of the reference commit's RTL, named
# by the case (fxr_position.slot_advance.sed edits fxr_position.sv), and
# the testbench must report mismatches against it. One case is also held
# to the equivalence proof. The others differ only thousands of cycles
# after reset, where the proof ends undecided (run record
# reference_compare).
EQUIV_CASE := tests/cases/compare/fxr_mask_select.late_select.sed

compare-cases:
	@test -n "$(COMPARE_CASES)" || { echo "compare-cases: no cases in tests/cases/compare"; exit 1; }
	@for case in $(COMPARE_CASES); do \
	    $(MAKE) --no-print-directory compare-case CASE=$$case || exit 1; \
	done
	@$(MAKE) --no-print-directory compare-equivalence-case CASE=$(EQUIV_CASE)

CASE_NAME = $(basename $(notdir $(CASE)))
CASE_FILE = $(firstword $(subst ., ,$(CASE_NAME))).sv
CASE_DIR  = $(COMPARE)/cases/$(CASE_NAME)
CASE_SEED = $(firstword $(COMPARE_SEEDS))

$(COMPARE)/cases/%/ref: FORCE
	rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)/rtl
	for path in $$(git ls-tree --name-only $(REFERENCE_COMMIT) rtl/); do \
	    git show $(REFERENCE_COMMIT):$$path > $(CASE_DIR)/rtl/$$(basename $$path) || exit 1; \
	done
	sed -f $(CASE) $(CASE_DIR)/rtl/$(CASE_FILE) > $(CASE_DIR)/changed.sv
	@if cmp -s $(CASE_DIR)/rtl/$(CASE_FILE) $(CASE_DIR)/changed.sv; then \
	    echo "MISS  $(CASE_NAME) changes nothing in $(CASE_FILE)"; exit 1; \
	fi
	diff $(CASE_DIR)/rtl/$(CASE_FILE) $(CASE_DIR)/changed.sv || true
	mv $(CASE_DIR)/changed.sv $(CASE_DIR)/rtl/$(CASE_FILE)
	scripts/make_reference.sh --copy $(CASE_DIR)/rtl "$(CASE_NAME) of commit $(REFERENCE_COMMIT)" $@

compare-case: $(CASE_DIR)/ref
	$(call compare_build,$(CASE_DIR)/ref,$(CASE_DIR))
	@log=$(CASE_DIR)/run.$(CASE_SEED).log; \
	if $(call compare_run,$(CASE_DIR),$(CASE_SEED)); then \
	    echo "MISS  $(CASE_NAME) passed"; exit 1; \
	elif grep -q '^BENCH FAIL' $$log && grep -q '^MISMATCH' $$log; then \
	    echo "ok    $(CASE_NAME) refused: $$(grep -m 1 '^MISMATCH' $$log)"; \
	    grep '^compare: [0-9]' $$log; \
	else \
	    echo "MISS  $(CASE_NAME) did not finish"; tail -5 $$log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The current partition is synthesized here with the flow's own script,
# so that the proof does not wait on the layout.
$(COMPARE)/current/synth.sum: FORCE
	$(call stamp,$@,$(RTL_fxr_recon) $(SDC_fxr_recon) tools/synth.tcl tools/tools.mk,)

$(COMPARE)/current/synth.v: THREADS := $(COMPARE_THREADS)
$(COMPARE)/current/synth.v: $(COMPARE)/current/synth.sum
	$(call synthesize,fxr_recon,$(COMPARE)/current,constraints/fxr_recon.func.sdc,$(RTL_fxr_recon),)

EQUIV_REFERENCE ?= $(REFERENCE_DIR)
EQUIV_WORK      ?= $(realpath $(B))/compare/equivalence

compare-equivalence: $(COMPARE)/current/synth.v
	$(call reference_equivalence,ref_fxr_recon,$(call reference_rtl,$(EQUIV_REFERENCE)),fxr_recon,$(COMPARE)/current/synth.v,$(EQUIV_WORK),$(COMPARE)/current/stages)

# The changed copy of a case must be found different. An undecided
# proof is a miss too.
compare-equivalence-case: $(COMPARE)/current/synth.v
	@test -d $(CASE_DIR)/ref || { echo "MISS  $(CASE_NAME) has no reference copy"; exit 1; }
	@$(call dry_run_skip,$(CASE_NAME))work=$(realpath $(B))/compare/cases/$(CASE_NAME)/equivalence; \
	if $(MAKE) --no-print-directory compare-equivalence EQUIV_REFERENCE=$(CASE_DIR)/ref EQUIV_WORK=$$work \
	        > $(CASE_DIR)/equivalence.log 2>&1; then \
	    echo "MISS  $(CASE_NAME) proved equivalent"; exit 1; \
	elif [ "$$(cat $$work/status 2>/dev/null)" = $(EQUIV_DIFFERS) ]; then \
	    echo "ok    $(CASE_NAME) not equivalent: $$($(call equivalence_suspect,$$work))"; \
	else \
	    echo "MISS  $(CASE_NAME) gave no verdict"; tail -10 $(CASE_DIR)/equivalence.log; exit 1; \
	fi
