# ----------------------------------------------------------------------
# Makefile    Jacana-FXR build, synthesis to GDS
# ----------------------------------------------------------------------

BUILD  ?= build
B      := $(BUILD)
PYTHON ?= python3

include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE help ci-flow equivalence equivalence-final place layout layout-deep images power-sources check-floorplan check-floorplan-cases check-ci-cases \
        abstract-fxr_recon tool-versions

help:
	@echo "stages:  synth-LEVEL floorplan-LEVEL place-LEVEL clock-LEVEL global-LEVEL route-LEVEL"
	@echo "         final-LEVEL (GDS), LEVEL fxr_recon, fxr_top, fxr_recon_deep or fxr_top_deep"
	@echo "         abstract-fxr_recon abstract-fxr_recon_deep (from the routed partition), place (the top on it)"
	@echo "         layout (both base levels to GDS), layout-deep (the derivative's), images, power-sources"
	@echo "checks:  ci-flow equivalence equivalence-final check-floorplan check-floorplan-cases check-ci-cases"
	@echo "         recovery-map (hold cells, repair buffers and power by class)"
	@echo "ECO:     eco (both levels from the routed base), eco-fxr_recon eco-fxr_top equivalence-eco"
	@echo "         checks-eco checks-eco-cases signoff-fxr_recon_eco signoff-fxr_top_eco"
	@echo "         eco-src (patched sources), eco-bench eco-bench-cases (testbench on them)"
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
BLOCK_VIEWS_fxr_top := $(ABSTRACT)/fxr_recon.lef $(foreach corner,SS TT FF,$(ABSTRACT)/fxr_recon.$(corner).lib)
CHECK_LEFS_fxr_top := $(BLOCK_LEFS_fxr_top)
ENV_fxr_top        := ABSTRACT=$(ABSTRACT) PARTITION_POWER=0.0344 HOLD_MARGIN=9
PINS_fxr_top       := constraints/fxr_top.pins.txt

FLOW_COMMON        := flow/lib.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# Hooks that each level's setup sources: the partition's prices power,
# and the top's holds the repair to the sign-off limits.
SETUP_HOOKS_fxr_recon := tools/hooks/power_aim.tcl
SETUP_HOOKS_fxr_top   := tools/hooks/repair_scope.tcl

# ----------------------------------------------------------------------
# Deep-buffer derivative
# ----------------------------------------------------------------------

# Its two levels run the base's RTL, constraints and scripts, with the
# buffer depth set at synthesis. The scripts query the macros and the
# partition's size, and take the rest from the environment below.
DEEP_DEFINES := FXR_EB_DEPTH=1024
DEEP_ABSTRACT := $(B)/fxr_recon_deep/abstract

FLOW_fxr_recon_deep        := fxr_recon
DEFINES_fxr_recon_deep     := $(DEEP_DEFINES)
RTL_fxr_recon_deep         := $(RTL_fxr_recon)
SDC_fxr_recon_deep         := $(SDC_fxr_recon)
SETUP_HOOKS_fxr_recon_deep := $(SETUP_HOOKS_fxr_recon)

FLOW_fxr_top_deep          := fxr_top
DEFINES_fxr_top_deep       := $(DEEP_DEFINES)
RTL_fxr_top_deep           := $(RTL_fxr_top)
SDC_fxr_top_deep           := $(SDC_fxr_top)
SETUP_HOOKS_fxr_top_deep   := $(SETUP_HOOKS_fxr_top)
BLOCK_LIBS_fxr_top_deep    := $(DEEP_ABSTRACT)/fxr_recon.SS.lib
BLOCK_LEFS_fxr_top_deep    := $(DEEP_ABSTRACT)/fxr_recon.lef
BLOCK_VIEWS_fxr_top_deep   := $(DEEP_ABSTRACT)/fxr_recon.lef $(foreach corner,SS TT FF,$(DEEP_ABSTRACT)/fxr_recon.$(corner).lib)
CHECK_LEFS_fxr_top_deep    := $(BLOCK_LEFS_fxr_top_deep)
PINS_fxr_top_deep          := $(PINS_fxr_top)

# Both partitions keep the cores of their first releases (design plan,
# sections 7.1 and 13.6). The deep partition's die-area goal of 11,000
# um2 leaves 0.54 um of margin on its north and south edges: 167.886 x
# 65.34 um, 10,970 um2. At the base's hold margin of 8 ps the deep
# partition's input ends fell up to 6.2 ps short at sign-off, where its
# other ends kept 3.5 ps, so its repair takes the inputs 10 ps earlier.
ENV_fxr_recon      := PARTITION_CORE="129.708 51.84"
ENV_fxr_recon_deep := PARTITION_MARGIN_Y=0.54 PARTITION_CORE="163.566 64.26" INPUT_HOLD_MARGIN=10

# The top's drop analysis charges each partition the power that its
# sign-off gives: 34.4 mW in the base, about 64 mW deep. For that load
# the top's grid takes M7 every 1.8 um over the partitions, centred on
# their middle, M8 at its widest, and two M9 straps of each net under
# every bump pad. At the base's 10 ps of hold margin three deskew SRAM
# write-data pins of the deep top ended 0.8 ps short at sign-off, so it
# repairs with 16 ps in hand.
ENV_fxr_top_deep := ABSTRACT=$(DEEP_ABSTRACT) PARTITION_POWER=0.064 \
    GRID_PARTITION_M7_PITCH=1.8 GRID_PARTITION_M7_SPACING=0.072 GRID_PARTITION_M7_CENTRED=1 \
    GRID_M8_WIDTH=2.0 GRID_M8_SPACING=1.0 GRID_M8_PITCH=6.0 \
    GRID_M9_PER_PAD=2 GRID_M9_WIDTH=2.0 GRID_M9_EDGE=6.9 HOLD_MARGIN=16

# The script folder and module of a level
flow_of = $(or $(FLOW_$(1)),$(1))

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and changes only when one of
# them does, so a stage is redone on a change of content, never of date.
# The stamp is written under make -n as well. Without that, make -n takes
# every stamp as remade and lists every stage after it. It then shows the
# first stage that a change reaches, not the stages after that one.
# Files of the build folder are named build/ in the stamp whatever BUILD
# is, so that the same folder reached by another path is not redone.
# $(call stamp,file,inputs,words)
# The new stamp is written under the shell's process number, since
# sub-makes of make -j can stamp the same inputs at once.
define stamp
	+@mkdir -p $(dir $(1))
	+@{ sha256sum $(2) | sed 's#  $(B)/#  build/#'; echo '$(3)'; } > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); echo "changed: $(1)"; fi
endef

# A rule that reads a committed script or constraint file on its own
# takes that file's stamp instead of the file: $(call sums,files). The
# file is order-only, so a missing one still stops make.
SUMS := $(B)/sums
sums  = $(patsubst %,$(SUMS)/%.sum,$(1))

$(SUMS)/%.sum: FORCE | %
	$(call stamp,$@,$*,)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(B)/fxr_recon/synth.sum: FORCE
	$(call stamp,$@,$(RTL_fxr_recon) $(SDC_fxr_recon) tools/synth.tcl tools/tools.mk,)

$(B)/fxr_top/synth.sum: FORCE $(BLOCK_LIBS_fxr_top)
	$(call stamp,$@,$(RTL_fxr_top) $(SDC_fxr_top) tools/synth.tcl tools/tools.mk $(BLOCK_LIBS_fxr_top),)

$(B)/fxr_recon_deep/synth.sum: FORCE
	$(call stamp,$@,$(RTL_fxr_recon_deep) $(SDC_fxr_recon_deep) tools/synth.tcl tools/tools.mk,$(DEFINES_fxr_recon_deep))

$(B)/fxr_top_deep/synth.sum: FORCE $(BLOCK_LIBS_fxr_top_deep)
	$(call stamp,$@,$(RTL_fxr_top_deep) $(SDC_fxr_top_deep) tools/synth.tcl tools/tools.mk $(BLOCK_LIBS_fxr_top_deep),$(DEFINES_fxr_top_deep))

$(B)/%/synth.v: $(B)/%/synth.sum
	$(call synthesize,$(call flow_of,$*),$(B)/$*,constraints/$(call flow_of,$*).func.sdc,$(RTL_$*),$(BLOCK_LIBS_$*),,$(DEFINES_$*))

synth-%: $(B)/%/synth.v
	@cat $(B)/$*/synth.results.rpt

# ----------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------

$(B)/%/floorplan.sum: FORCE $(B)/%/synth.v
	$(call stamp,$@,$(B)/$*/synth.v $(FLOW_COMMON) $(SDC_$*) $(SETUP_HOOKS_$*) $(addprefix flow/$(call flow_of,$*)/,setup.tcl floorplan.tcl pdn.tcl) $(BLOCK_LIBS_$*) $(BLOCK_LEFS_$*) $(PINS_$*),$(ENV_$*))

$(B)/%/floorplan.odb: $(B)/%/floorplan.sum
	rm -f $(B)/$*/figures.txt
	$(call layout,flow/$(call flow_of,$*)/floorplan.tcl,$(B)/$*,floorplan,LEVEL=$* $(ENV_$*))

floorplan-%: $(B)/%/floorplan.odb ;

# ----------------------------------------------------------------------
# Placement and scan chains
# ----------------------------------------------------------------------

$(B)/%/place.sum: FORCE $(B)/%/floorplan.odb
	$(call stamp,$@,$(B)/$*/floorplan.odb $(FLOW_COMMON) flow/spares.tcl $(SDC_$*) $(SETUP_HOOKS_$*) $(addprefix flow/$(call flow_of,$*)/,setup.tcl place.tcl),$(ENV_$*))

$(B)/%/place.odb: $(B)/%/place.sum
	$(call layout,flow/$(call flow_of,$*)/place.tcl,$(B)/$*,place,LEVEL=$* $(ENV_$*))

place-%: $(B)/%/place.odb ;

place: place-fxr_top

# ----------------------------------------------------------------------
# Clock tree, global route and detailed route
# ----------------------------------------------------------------------

# $(call staged,stage,previous,more inputs)
define staged
$(B)/%/$(1).sum: FORCE $(B)/%/$(2).odb
	$$(call stamp,$$@,$(B)/$$*/$(2).odb $(FLOW_COMMON) $(3) $$(SDC_$$*) $$(BLOCK_VIEWS_$$*) $$(SETUP_HOOKS_$$*) $$(addprefix flow/$$(call flow_of,$$*)/,setup.tcl $(1).tcl),$$(ENV_$$*))

$(B)/%/$(1).odb: $(B)/%/$(1).sum
	$$(call layout,flow/$$(call flow_of,$$*)/$(1).tcl,$(B)/$$*,$(1),LEVEL=$$* $$(ENV_$$*))
endef

$(eval $(call staged,clock,place,flow/sram_clocks.tcl tools/hooks/clock_tree.tcl))
$(eval $(call staged,global,clock,tools/hooks/hold_repair.tcl))
$(eval $(call staged,route,global,))

clock-%: $(B)/%/clock.odb ;
global-%: $(B)/%/global.odb ;
route-%: $(B)/%/route.odb ;

# ----------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------

CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The SRAM model has no layout and is streamed as an empty cell. The top
# takes each partition's layout from the partition's own GDS.
GDS_EMPTY               := fakeregfile_*
BLOCK_GDS_fxr_top       := $(B)/fxr_recon/final.gds
BLOCK_GDS_fxr_top_deep  := $(B)/fxr_recon_deep/final.gds

$(B)/%/final.sum: FORCE $(B)/%/route.odb
	$(call stamp,$@,$(B)/$*/route.odb $(FLOW_COMMON) $(SDC_$*) $(BLOCK_VIEWS_$*) $(BLOCK_GDS_$*) $(SETUP_HOOKS_$*) $(addprefix flow/$(call flow_of,$*)/,setup.tcl finish.tcl) flow/stream.py,$(ENV_$*))

$(B)/%/final.gds: $(B)/%/final.sum
	$(call layout,flow/$(call flow_of,$*)/finish.tcl,$(B)/$*,finish,LEVEL=$* $(ENV_$*))
	klayout -zz -r flow/stream.py -rd design=$(B)/$*/final.def -rd output=$(B)/$*/final.gds \
	    -rd lefs="$(CELL_LEFS) $(BLOCK_LEFS_$*)" -rd cell_gds="$(CELL_GDS) $(BLOCK_GDS_$*)" \
	    -rd allow_empty="$(GDS_EMPTY)" > $(B)/$*/stream.log 2>&1 || { tail -20 $(B)/$*/stream.log; exit 1; }
	grep -h "^stream: wrote" $(B)/$*/stream.log

final-%: $(B)/%/final.gds ;

# Both levels to GDS; the top takes the routed partition's views.
layout: final-fxr_recon final-fxr_top

# The derivative's two levels
layout-deep: final-fxr_recon_deep final-fxr_top_deep

# ----------------------------------------------------------------------
# Pictures and feed points
# ----------------------------------------------------------------------

doc/images/%.png: $(B)/%/final.gds $(call sums,scripts/layout_image.py)
	klayout -zz -r scripts/layout_image.py -rd gds=$< -rd png=$@ \
	    -rd lefs="$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" -rd width=800

images: doc/images/fxr_recon.png doc/images/fxr_top.png doc/images/spares_fxr_recon.svg doc/images/spares_fxr_top.svg \
        doc/images/eco_fxr_recon.svg doc/images/fxr_recon_deep.png doc/images/fxr_top_deep.png

# Spare groups and registers of each level, from its routed DEF
SPARE_MAP_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BLOCK_LEFS_fxr_top)

doc/images/spares_%.svg: $(B)/%/final.gds $(call sums,scripts/spare_map.py scripts/check_targets.py)
	$(PYTHON) scripts/spare_map.py --def $(B)/$*/final.def $(foreach lef,$(SPARE_MAP_LEFS),--lef $(lef)) --output $@

# The metal-only change: spares used, the retired gate and rewired nets
doc/images/eco_fxr_recon.svg: $(B)/eco/fxr_recon/final.gds $(call sums,scripts/eco_map.py scripts/check_targets.py)
	$(PYTHON) scripts/eco_map.py --def $(B)/eco/fxr_recon/final.def $(foreach lef,$(SPARE_MAP_LEFS),--lef $(lef)) \
	    --report $(B)/eco/fxr_recon/eco.rpt --nets $(B)/eco/fxr_recon/eco.nets --output $@

# The [power] table of signoff/fxr_top.toml, from the routed top.
power-sources: $(B)/fxr_top/final.gds
	$(PYTHON) scripts/power_sources.py $(B)/fxr_top/final.def

# ----------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------

# Each corner's view is written from the routed partition in a session
# of its own, from constraints without the port drivers, which the
# timing model would otherwise count into every arc.
# $(call partition_abstract,level)
define partition_abstract
$(B)/$(1)/abstract/abstract.sum: FORCE $(B)/$(1)/final.gds
	$$(call stamp,$$@,$(B)/$(1)/final.odb $(B)/$(1)/final.spef flow/lib.tcl flow/fxr_recon/abstract.tcl $(SDC_fxr_recon),)

$(B)/$(1)/abstract/fxr_recon.SS.lib: $(B)/$(1)/abstract/abstract.sum
	mkdir -p $(B)/$(1)/abstract/constraints
	for file in $(SDC_fxr_recon); do sed '/set_driving_cell/d' $$$$file > $(B)/$(1)/abstract/$$$$file; done
	$$(call layout,flow/fxr_recon/abstract.tcl,$(B)/$(1)/abstract,abstract.SS,CORNER=SS ROUTED=$(B)/$(1))
	$$(call layout,flow/fxr_recon/abstract.tcl,$(B)/$(1)/abstract,abstract.TT,CORNER=TT ROUTED=$(B)/$(1))
	$$(call layout,flow/fxr_recon/abstract.tcl,$(B)/$(1)/abstract,abstract.FF,CORNER=FF ROUTED=$(B)/$(1))

abstract-$(1): $(B)/$(1)/abstract/fxr_recon.SS.lib ;
endef

$(eval $(call partition_abstract,fxr_recon))
$(eval $(call partition_abstract,fxr_recon_deep))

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
	@test -n "$(wildcard tests/cases/constraints/*.sdc)" || { echo "check-ci-cases: no cases in tests/cases/constraints"; exit 1; }
	@for case in tests/cases/constraints/*.sdc; do \
	    log=$(B)/fxr_recon/ci_case.$$(basename $$case .sdc).log; \
	    if LEVEL=fxr_recon MODE=func SDC=$$case RESULTS=$(B)/fxr_recon $(PNR_SCRIPT) flow/ci_checks.tcl > $$log 2>&1; then \
	        echo "MISS  $$case passed"; exit 1; \
	    elif reason=$$(grep -m1 -h -A1 'matches nothing\|check_setup on' $$log | tr '\n' ' ') && [ -n "$$reason" ]; then \
	        echo "ok    $$case refused: $$reason"; \
	    else \
	        echo "MISS  $$case failed for another reason"; tail -5 $$log; exit 1; \
	    fi; \
	done

# The last netlist of ci-flow against the RTL.
equivalence: $(B)/fxr_recon/place.odb
	$(call equivalence,fxr_recon,$(B)/fxr_recon/place.eq.v,$(realpath $(B))/fxr_recon/equivalence,$(abspath $(RTL_fxr_recon)),$(B)/fxr_recon/stages)

# The routed partition's netlist against the RTL.
equivalence-final: $(B)/fxr_recon/final.gds
	$(call equivalence,fxr_recon,$(B)/fxr_recon/final.eq.v,$(realpath $(B))/fxr_recon/equivalence_final,$(abspath $(RTL_fxr_recon)),$(B)/fxr_recon/stages)

tool-versions:
	$(tool_versions)


include ci.mk
include checks.mk
include signoff.mk
include compare.mk
include eco.mk
include eco_flow.mk
include handoff.mk
include recovery.mk
include burst.mk
include locator.mk
include restart.mk
include mf_next_recon.mk
include mf_next.mk
include deep.mk
