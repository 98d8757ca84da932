# ----------------------------------------------------------------------
# checks.mk    Own checks beside sign-off, and their cases
# ----------------------------------------------------------------------

include tools/checks.mk

# CHECK_STAGE=place runs a trial on the placed levels. Such a run is
# never a pass of flat timing or of the targets.
CHECKS         ?= $(B)/checks
CHECK_LEVELS   ?= $(B)
CHECK_STAGE    ?= final
CHECK_SEED     ?= 1
SIGNOFF_OUT    ?= build/signoff
SIGNOFF_SUFFIX ?=
FLOORPLANS     ?= $(CHECK_LEVELS)

# A derivative names its rows after itself, and may have other macro
# counts and no spare group counts in the plan.
CHECK_REVISION         ?=
CHECK_PARTITION_MACROS ?= 4
CHECK_SPARE_GROUPS     ?= plan

.PHONY: checks checks-cases flat-timing flat-timing-cases flat-timing-run-case check-targets check-targets-cases \
        xprop xprop-cases scan-shift scan-shift-cases check-summary-cases

CHECK_NAMES := flat-timing check-targets xprop scan-shift

checks:
	$(call run_checks,$(CHECKS),$(CHECK_NAMES),)
	$(PYTHON) scripts/check_summary.py --checks $(CHECKS) --pending signoff/pending --revision base $(CHECK_NAMES)

checks-cases: flat-timing-cases flat-timing-run-case check-targets-cases xprop-cases scan-shift-cases \
              check-summary-cases

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

# make -n runs every recipe line that holds $(MAKE), and each sub-make
# then only lists its commands and ends with zero. A line that judges a
# sub-make's status or output tests DRY_RUN first and says that it was
# not run, so that make -n prints no verdict and overwrites no log.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(call dry_run_skip,name)
dry_run_skip = $(if $(DRY_RUN),echo "skip  $(1) not run under make -n"; exit 0;)

# Every check runs to its end whatever the others gave, with its exit
# status in status/NAME and its output in status/NAME.log. The summary
# then reads each status and report, and fails on any miss that is not
# listed in signoff/pending. The loop is marked as recursive, since make
# -n does not see the $(MAKE) inside a call. Under make -n it only lists
# each check's commands and records no status.
# $(call run_checks,folder,checks,suffix of their targets)
define run_checks
	rm -rf $(1)/status
	mkdir -p $(1)/status
	touch $(1)/status/start
	+@mkdir -p $(1)/status; for check in $(2); do \
	    $(if $(DRY_RUN),$(MAKE) --no-print-directory $$check$(3);,{ $(MAKE) --no-print-directory $$check$(3); echo $$? > $(1)/status/$$check; } 2>&1 | tee $(1)/status/$$check.log;) \
	done
endef

check-summary-cases:
	$(PYTHON) tests/cases/summary/cases.py $(CHECKS)/cases/summary

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

flat-timing:
	$(PYTHON) scripts/flat_timing.py run --stage $(CHECK_STAGE) --levels $(CHECK_LEVELS) \
	    --signoff $(SIGNOFF_OUT) --revision "$(SIGNOFF_SUFFIX)" --partition-macros $(CHECK_PARTITION_MACROS) \
	    --out $(CHECKS)/flat --session "$(CHECK_SESSION)"

flat-timing-cases:
	$(PYTHON) tests/cases/flat/cases.py $(CHECKS)/cases/flat

# The final layouts timed with clk at 900 ps must show negative slack
flat-timing-run-case:
	$(PYTHON) tests/cases/flat/fast_clock.py constraints $(CHECKS)/cases/flat_run/constraints
	@if $(PYTHON) scripts/flat_timing.py run --stage final --levels $(CHECK_LEVELS) --signoff $(SIGNOFF_OUT) \
	        --revision "$(SIGNOFF_SUFFIX)" --partition-macros $(CHECK_PARTITION_MACROS) \
	        --out $(CHECKS)/cases/flat_run --session "$(CHECK_SESSION)" \
	        --sdc-dir $(CHECKS)/cases/flat_run/constraints > $(CHECKS)/cases/flat_run.log 2>&1; then \
	    echo "MISS  fast_clock passed"; exit 1; \
	elif grep -q "^fault func.SS: setup slack -" $(CHECKS)/cases/flat_run.log; then \
	    echo "ok    fast_clock refused: $$(grep -m 1 '^fault func.SS: setup slack' $(CHECKS)/cases/flat_run.log | cut -c7-)"; \
	else \
	    echo "MISS  fast_clock failed for another reason"; grep "^fault" $(CHECKS)/cases/flat_run.log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

check-targets:
	$(PYTHON) scripts/check_targets.py --levels $(CHECK_LEVELS) --floorplans $(FLOORPLANS) --stage $(CHECK_STAGE) \
	    --lef-dir $(PLATFORM_DIR)/lef --partition-lef $(CHECK_LEVELS)/fxr_recon/abstract/fxr_recon.lef \
	    --flat $(CHECKS)/flat --sdc $(wildcard constraints/*.sdc) --signoff $(SIGNOFF_OUT) \
	    --signoff-suffix "$(SIGNOFF_SUFFIX)" --revision "$(CHECK_REVISION)" \
	    --partition-macros $(CHECK_PARTITION_MACROS) --spare-groups $(CHECK_SPARE_GROUPS) --report $(CHECKS)/targets.rpt

check-targets-cases:
	$(PYTHON) tests/cases/targets/cases.py $(CHECKS)/cases/targets $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------
# Four-state simulation from reset
# ----------------------------------------------------------------------

XPROP        := $(CHECKS)/xprop
XPROP_BENCH  := sim/fakeregfile_128x64.sv tests/models/ICGx1_ASAP7_75t_L.sv tests/xprop/fxr_xprop_tb.sv
XPROP_DESIGN ?= designs/fxr_top.json
XPROP_CASES  ?= tests/cases/xprop/cases.txt

# Plusargs of the runs, such as the depth that a probe holds them to
XPROP_PLUSARGS ?=
XPROP_LIST      = $(PYTHON) scripts/sim_file_list.py --design $(XPROP_DESIGN) $(addprefix --plusarg ,$(XPROP_PLUSARGS))

# A case names its file from the root of the sources. XPROP_SOURCES
# points at a copy of them, such as the ECO revision's patched sources.
XPROP_SOURCES ?=
XPROP_ROOT     = $(if $(XPROP_SOURCES),$(XPROP_SOURCES)/)

xprop:
	$(XPROP_LIST) --output $(XPROP)/files.f $(XPROP_BENCH)
	$(call check_sim,$(XPROP)/files.f,fxr_xprop_tb,$(CHECK_SEED),$(XPROP)/run.log) \
	    || { grep -m 20 'xprop: ' $(XPROP)/run.log; tail -1 $(XPROP)/run.log; exit 1; }
	tail -1 $(XPROP)/run.log
	grep -q "^XPROP PASS" $(XPROP)/run.log

# Each case leaves one register of a copy of the RTL without its reset,
# and the simulation must report an unknown value.
xprop-cases:
	@test -n "$$(grep -v '^#' $(XPROP_CASES))" || { echo "xprop-cases: no cases in $(XPROP_CASES)"; exit 1; }
	@grep -v '^#' $(XPROP_CASES) | while read name source register; do \
	    file=$(XPROP_ROOT)$$source; dir=$(CHECKS)/cases/xprop/$$name; copy=$$dir/$$(basename $$file); mkdir -p $$dir; \
	    $(PYTHON) tests/cases/xprop/drop_reset.py $$file $$register $$copy || exit 1; \
	    $(XPROP_LIST) --replace $$file=$$copy --output $$dir/files.f $(XPROP_BENCH) || exit 1; \
	    if $(call check_sim,$$dir/files.f,fxr_xprop_tb,$(CHECK_SEED),$$dir/run.log); then \
	        echo "MISS  $$name passed"; exit 1; \
	    elif grep -q "^XPROP FAIL" $$dir/run.log; then \
	        echo "ok    $$name refused: $$(grep -m 1 'xprop: ' $$dir/run.log | sed 's/.*xprop: //')"; \
	    else \
	        echo "MISS  $$name did not finish"; tail -5 $$dir/run.log; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

SCAN        := $(CHECKS)/scan
SCAN_MODELS := tests/models/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv
SCAN_BLOCKS := $(CHECK_LEVELS)/fxr_recon/abstract/fxr_recon.lef

# Behavioural models of the kit's cells at the slow corner, both Vt
# flavours. The clock gates are left out here and modelled by hand.
SCAN_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

$(SCAN)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(SCAN)
	yosys -q -l $(SCAN)/cells.log -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# The netlist of each level, from its final layout or its placed netlist
scan_netlist_final = $(SCAN)/$(1)/final.v
scan_netlist_place = $(CHECK_LEVELS)/$(1)/place.v

define scan_netlist_step_final
	test -f $(CHECK_LEVELS)/$(1)/final.def || { echo "scan shift: missing $(CHECK_LEVELS)/$(1)/final.def"; exit 1; }
	mkdir -p $(SCAN)/$(1)
	rm -f $(SCAN)/$(1)/final.v
	$(call check_session,scripts/def_netlist.tcl,$(SCAN)/$(1)/netlist.log,LAYOUT=$(CHECK_LEVELS)/$(1)/final.def \
	    NETLIST=$(SCAN)/$(1)/final.v BLOCK_LEFS="$(2)") || { tail -20 $(SCAN)/$(1)/netlist.log; exit 1; }
endef

define scan_netlist_step_place
	test -f $(CHECK_LEVELS)/$(1)/place.v || { echo "scan shift: missing $(CHECK_LEVELS)/$(1)/place.v"; exit 1; }
endef

SCAN_PARTITION := $(call scan_netlist_$(CHECK_STAGE),fxr_recon)
SCAN_TOP       := $(call scan_netlist_$(CHECK_STAGE),fxr_top)

SCAN_PARTITION_CHAINS ?= $(CHECK_LEVELS)/fxr_recon/scan_chains.txt

# $(call scan_setup,level,folder,netlists)
scan_setup = $(PYTHON) scripts/scan_shift_setup.py --level $(1) $(foreach netlist,$(3),--netlist $(netlist)) \
    --partition-chains $(SCAN_PARTITION_CHAINS) --top-chains $(CHECK_LEVELS)/fxr_top/scan_chains.txt \
    --cell-models $(SCAN)/cells.v $(foreach model,$(SCAN_MODELS),--model $(model)) \
    --bench tests/scan/scan_shift_tb.sv --out $(2)

# $(call scan_run,level,netlists)
define scan_run
	$(call scan_setup,$(1),$(SCAN)/$(1),$(2))
	$(call check_sim,$(SCAN)/$(1)/files.f,scan_shift_tb,$(CHECK_SEED),$(SCAN)/$(1)/run.log) \
	    || { grep -m 20 "scan:" $(SCAN)/$(1)/run.log; tail -1 $(SCAN)/$(1)/run.log; exit 1; }
	tail -1 $(SCAN)/$(1)/run.log
	grep -q "^SCAN SHIFT PASS" $(SCAN)/$(1)/run.log
endef

scan-shift: $(SCAN)/cells.v
	$(call scan_netlist_step_$(CHECK_STAGE),fxr_recon,)
	$(call scan_run,fxr_recon,$(SCAN_PARTITION))
	$(call scan_netlist_step_$(CHECK_STAGE),fxr_top,$(SCAN_BLOCKS))
	$(call scan_run,fxr_top,$(SCAN_TOP) $(SCAN_PARTITION))

# Each case breaks chain 2 of a copy of the partition's netlist, by
# skipping a flop or by leaving a scan input open.
scan-shift-cases: $(SCAN)/cells.v
	$(call scan_netlist_step_$(CHECK_STAGE),fxr_recon,)
	@for how in skip open; do \
	    dir=$(CHECKS)/cases/scan/$$how; mkdir -p $$dir; \
	    $(PYTHON) tests/cases/scan/break_chain.py --netlist $(SCAN_PARTITION) \
	        --chains $(CHECK_LEVELS)/fxr_recon/scan_chains.txt --chain 2 --how $$how --output $$dir/netlist.v || exit 1; \
	    $(call scan_setup,fxr_recon,$$dir,$$dir/netlist.v) > /dev/null || exit 1; \
	    if $(call check_sim,$$dir/files.f,scan_shift_tb,$(CHECK_SEED),$$dir/run.log); then \
	        echo "MISS  $$how passed"; exit 1; \
	    elif grep -q "^SCAN SHIFT FAIL" $$dir/run.log; then \
	        echo "ok    $$how refused: $$(grep -m 1 'scan: ' $$dir/run.log | sed 's/.*scan: //')"; \
	    else \
	        echo "MISS  $$how did not finish"; tail -5 $$dir/run.log; exit 1; \
	    fi; \
	done
