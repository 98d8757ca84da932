# ----------------------------------------------------------------------
# Makefile    Jacana-FXR build, synthesis to placement
# ----------------------------------------------------------------------

BUILD  ?= build
B      := $(BUILD)
PYTHON ?= python3

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE help ci-flow equivalence place check-floorplan check-floorplan-cases check-ci-cases \
        abstract-fxr_recon tool-versions

help:
	@echo "stages:  synth-LEVEL floorplan-LEVEL place-LEVEL (LEVEL fxr_recon or fxr_top)"
	@echo "         abstract-fxr_recon, place (the top on the partition's abstract)"
	@echo "checks:  ci-flow equivalence check-floorplan check-floorplan-cases check-ci-cases"
	@echo "BUILD=$(B) THREADS=$(THREADS)"

# ----------------------------------------------------------------------
# Sources by level
# ----------------------------------------------------------------------

PACKAGE       := rtl/fxr_pkg.sv
TOP_ONLY_RTL  := $(filter rtl/fxr_top%.sv rtl/fxr_deskew%.sv rtl/fxr_align.sv rtl/fxr_ring%.sv \
                     rtl/fxr_sync.sv rtl/fxr_reset_sync.sv,$(wildcard rtl/*.sv))
RTL_fxr_recon ?= $(PACKAGE) $(filter-out $(PACKAGE) $(TOP_ONLY_RTL),$(wildcard rtl/*.sv))
RTL_fxr_top   ?= $(PACKAGE) rtl/fxr_sram_2p.sv rtl/fxr_clock_gate.sv $(TOP_ONLY_RTL)

SDC_fxr_recon := constraints/fxr_recon.func.sdc constraints/fxr_recon.shift.sdc constraints/fxr_recon.ports.sdc
SDC_fxr_top   := constraints/fxr_top.func.sdc constraints/fxr_top.shift.sdc constraints/fxr_top.ports.sdc

# The top reads the partition as a block: its abstract and its views.
ABSTRACT           := $(B)/fxr_recon/abstract
BLOCK_LIBS_fxr_top := $(ABSTRACT)/fxr_recon.SS.lib
BLOCK_LEFS_fxr_top := $(ABSTRACT)/fxr_recon.lef
CHECK_LEFS_fxr_top := $(BLOCK_LEFS_fxr_top)

FLOW_COMMON        := flow/lib.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and changes only when one of
# them does, so a stage is redone on a change of content, never of date.
# $(call stamp,file,inputs,words)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(B)/fxr_recon/synth.sum: FORCE
	$(call stamp,$@,$(RTL_fxr_recon) $(SDC_fxr_recon) tools/synth.tcl tools/tools.mk,)

$(B)/fxr_top/synth.sum: FORCE $(BLOCK_LIBS_fxr_top)
	$(call stamp,$@,$(RTL_fxr_top) $(SDC_fxr_top) tools/synth.tcl tools/tools.mk $(BLOCK_LIBS_fxr_top),)

$(B)/%/synth.v: $(B)/%/synth.sum
	$(call synthesize,$*,$(B)/$*,constraints/$*.func.sdc,$(RTL_$*),$(BLOCK_LIBS_$*))

synth-%: $(B)/%/synth.v
	@cat $(B)/$*/synth.results.rpt

# ----------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------

$(B)/%/floorplan.sum: FORCE $(B)/%/synth.v
	$(call stamp,$@,$(B)/$*/synth.v $(FLOW_COMMON) $(SDC_$*) flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl $(BLOCK_LIBS_$*) $(BLOCK_LEFS_$*),)

$(B)/%/floorplan.odb: $(B)/%/floorplan.sum
	rm -f $(B)/$*/figures.txt
	$(call layout,flow/$*/floorplan.tcl,$(B)/$*,floorplan)

floorplan-%: $(B)/%/floorplan.odb ;

# ----------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------

$(B)/%/place.sum: FORCE $(B)/%/floorplan.odb
	$(call stamp,$@,$(B)/$*/floorplan.odb $(FLOW_COMMON) $(SDC_$*) flow/$*/setup.tcl flow/$*/place.tcl,)

$(B)/%/place.odb: $(B)/%/place.sum
	$(call layout,flow/$*/place.tcl,$(B)/$*,place)

place-%: $(B)/%/place.odb ;

place: place-fxr_top

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------

# Each corner's view is written in a session of its own, from
# constraints without the port drivers, which the timing model would
# otherwise count into every arc.
$(ABSTRACT)/abstract.sum: FORCE $(B)/fxr_recon/place.odb
	$(call stamp,$@,$(B)/fxr_recon/place.odb flow/lib.tcl flow/fxr_recon/abstract.tcl $(SDC_fxr_recon),)

$(ABSTRACT)/fxr_recon.SS.lib: $(ABSTRACT)/abstract.sum
	mkdir -p $(ABSTRACT)/constraints
	for file in $(SDC_fxr_recon); do sed '/set_driving_cell/d' $$file > $(ABSTRACT)/$$file; done
	$(call layout,flow/fxr_recon/abstract.tcl,$(ABSTRACT),abstract.SS,CORNER=SS PLACED=$(B)/fxr_recon/place.odb)
	$(call layout,flow/fxr_recon/abstract.tcl,$(ABSTRACT),abstract.TT,CORNER=TT PLACED=$(B)/fxr_recon/place.odb)
	$(call layout,flow/fxr_recon/abstract.tcl,$(ABSTRACT),abstract.FF,CORNER=FF PLACED=$(B)/fxr_recon/place.odb)

abstract-fxr_recon: $(ABSTRACT)/fxr_recon.SS.lib ;

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The partition from synthesis through placement, held to its
# constraints in both modes, its supplies and its floorplan.
ci-flow: place-fxr_recon
	$(call layout,flow/ci_checks.tcl,$(B)/fxr_recon,ci_checks.func,LEVEL=fxr_recon MODE=func)
	$(call layout,flow/ci_checks.tcl,$(B)/fxr_recon,ci_checks.shift,LEVEL=fxr_recon MODE=shift)
	$(MAKE) --no-print-directory check-floorplan LEVEL=fxr_recon

LEVEL ?= fxr_recon
check-floorplan: $(B)/$(LEVEL)/place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(LEVEL) \
	    --floorplan $(B)/$(LEVEL)/floorplan.def --placed $(B)/$(LEVEL)/place.def \
	    --settings $(B)/$(LEVEL)/settings.txt --lef-dir $(PLATFORM_DIR)/lef $(CHECK_LEFS_$(LEVEL))

# Each case must be refused; the target fails if one passes.
check-floorplan-cases:
	$(PYTHON) tests/cases/floorplan/make_cases.py $(B)/floorplan_cases
	$(PYTHON) tests/cases/floorplan/run_cases.py $(B)/floorplan_cases --lef-dir $(PLATFORM_DIR)/lef

# Each constraint case must be refused by the checks above.
check-ci-cases: $(B)/fxr_recon/place.odb
	@for case in tests/cases/constraints/*.sdc; do \
	    log=$(B)/fxr_recon/ci_case.$$(basename $$case .sdc).log; \
	    if LEVEL=fxr_recon MODE=func SDC=$$case RESULTS=$(B)/fxr_recon $(PNR_SCRIPT) flow/ci_checks.tcl > $$log 2>&1; then \
	        echo "MISS  $$case passed"; exit 1; \
	    else \
	        echo "ok    $$case refused: $$(grep -m1 -h -A1 'matches nothing\|check_setup on' $$log | tr '\n' ' ')"; \
	    fi; \
	done

# The last netlist of ci-flow against the RTL.
equivalence: $(B)/fxr_recon/place.odb
	$(call equivalence,fxr_recon,$(B)/fxr_recon/place.eq.v,$(realpath $(B))/fxr_recon/equivalence,$(abspath $(RTL_fxr_recon)),$(B)/fxr_recon/stages)

tool-versions:
	$(tool_versions)

