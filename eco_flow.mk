# ----------------------------------------------------------------------
# eco_flow.mk    ECO revision, from the routed base databases
# ----------------------------------------------------------------------

ECO          := $(B)/eco
ECO_RECON    := $(ECO)/fxr_recon
ECO_TOP      := $(ECO)/fxr_top
ECO_ABSTRACT := $(ECO_RECON)/abstract

# The patch edits files of the base RTL and adds none, so the ECO's
# sources are the base lists taken from the patched copy.
ECO_RTL_fxr_recon := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_fxr_recon))

.PHONY: eco eco-synth eco-fxr_recon eco-abstract eco-fxr_top equivalence-eco equivalence-eco-case

eco: eco-fxr_recon eco-fxr_top

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The same script and settings as the base, so that every register keeps
# its name. This netlist is not built into the layout: sign-off's gatesim
# and equiv checks read it as the ECO revision's synthesized netlist.
$(ECO_RECON)/synth.sum: FORCE $(ECO_SRC)/.applied
	$(call stamp,$@,$(ECO_RTL_fxr_recon) $(SDC_fxr_recon) tools/synth.tcl tools/tools.mk,)

$(ECO_RECON)/synth.v: $(ECO_RECON)/synth.sum
	$(call synthesize,fxr_recon,$(ECO_RECON),constraints/fxr_recon.func.sdc,$(ECO_RTL_fxr_recon),)

eco-synth: $(ECO_RECON)/synth.v
	@cat $(ECO_RECON)/synth.results.rpt

# ----------------------------------------------------------------------
# Changed cones on the spare masters
# ----------------------------------------------------------------------

# The patched RTL is synthesized a second time with only the spare
# groups' gates (not their hold cell or scan flop) and the base's flop,
# clock gate and ties, so that every gate of the changed cones has a
# spare to go to.
ECO_SPARE_SYNTH := $(ECO)/fxr_recon_spares
SPARE_GATES     := $(shell sed -n '/^set spare_mix {/,/^}/p' flow/spares.tcl \
                       | grep -o '[A-Z][A-Za-z0-9]*_ASAP7_75t_L' | grep -v '^HB\|^SDF\|^TIE')
ECO_ONLY_CELLS  := $(SPARE_GATES) DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L

$(ECO_SPARE_SYNTH)/synth.sum: FORCE $(ECO_SRC)/.applied
	$(call stamp,$@,$(ECO_RTL_fxr_recon) $(SDC_fxr_recon) tools/synth.tcl tools/tools.mk,$(ECO_ONLY_CELLS))

$(ECO_SPARE_SYNTH)/synth.v: $(ECO_SPARE_SYNTH)/synth.sum
	$(call synthesize,fxr_recon,$(ECO_SPARE_SYNTH),constraints/fxr_recon.func.sdc,$(ECO_RTL_fxr_recon),,$(ECO_ONLY_CELLS))

# Every register of the mask select is taken, with its fan-in back to
# registers and ports, and so is the RECENTRE pulse, which also holds the
# read side in IDLE around a switch. The cones of the others are
# unchanged.
ECO_REGISTERS := u_mask_select.* u_regs.recentre$$_*
ECO_CELL_LEFS := $(filter-out %tech_1x_201209.lef,$(CELL_LEFS))

$(ECO_RECON)/cones.sum: FORCE $(ECO_SPARE_SYNTH)/synth.v
	$(call stamp,$@,$(ECO_SPARE_SYNTH)/synth.v scripts/eco_cones.py,$(ECO_REGISTERS))

$(ECO_RECON)/cones.tcl: $(ECO_RECON)/cones.sum
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_SPARE_SYNTH)/synth.v --top fxr_recon $(foreach lef,$(ECO_CELL_LEFS),--lef $(lef)) \
	    $(foreach pattern,$(ECO_REGISTERS),--registers '$(pattern)') --output $@

# ----------------------------------------------------------------------
# Binding, route, final database and GDS
# ----------------------------------------------------------------------

# Three sessions: the spares are bound on the base database, the changed
# nets are routed with every other net held, and their wiring is spliced
# into the edited DEF, which the last session reads and times.
$(ECO_RECON)/eco.sum: FORCE $(ECO_RECON)/cones.tcl $(B)/fxr_recon/final.gds
	$(call stamp,$@,$(B)/fxr_recon/final.odb $(B)/fxr_recon/scan_chains.txt $(ECO_RECON)/cones.tcl \
	    $(FLOW_COMMON) $(SDC_fxr_recon) $(SETUP_HOOKS_fxr_recon) flow/fxr_recon/setup.tcl \
	    flow/fxr_recon/eco.tcl flow/fxr_recon/eco_route.tcl flow/fxr_recon/eco_final.tcl \
	    scripts/def_splice.py flow/stream.py,)

$(ECO_RECON)/final.gds: $(ECO_RECON)/eco.sum
	$(call layout,flow/fxr_recon/eco.tcl,$(ECO_RECON),eco,BASE=$(B)/fxr_recon)
	$(call layout,flow/fxr_recon/eco_route.tcl,$(ECO_RECON),eco_route,)
	$(PYTHON) scripts/def_splice.py --edited $(ECO_RECON)/edit.def --routed $(ECO_RECON)/routed.def \
	    --nets $(ECO_RECON)/eco.nets --output $(ECO_RECON)/final.def
	$(call layout,flow/fxr_recon/eco_final.tcl,$(ECO_RECON),eco_final,BASE=$(B)/fxr_recon)
	klayout -zz -r flow/stream.py -rd design=$(ECO_RECON)/final.def -rd output=$@ \
	    -rd lefs="$(CELL_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	    -rd allow_empty="$(GDS_EMPTY)" > $(ECO_RECON)/stream.log 2>&1 || { tail -20 $(ECO_RECON)/stream.log; exit 1; }
	grep -h "^stream: wrote" $(ECO_RECON)/stream.log
	grep -h "^eco:" $(ECO_RECON)/eco.log $(ECO_RECON)/eco_route.log $(ECO_RECON)/eco_final.log

eco-fxr_recon: $(ECO_RECON)/final.gds $(ECO_RECON)/synth.v ;

# The routed ECO netlist against the patched RTL, by the base's recipe.
# The proof's hints are the stages of the patched RTL's own synthesis,
# which the layout does not build, so its netlist is named here.
EQUIV_ECO_RTL  ?= $(abspath $(ECO_RTL_fxr_recon))
EQUIV_ECO_WORK ?= $(realpath $(B))/eco/fxr_recon/equivalence

equivalence-eco: $(ECO_RECON)/final.gds $(ECO_RECON)/synth.v
	$(call equivalence,fxr_recon,$(ECO_RECON)/final.eq.v,$(EQUIV_ECO_WORK),$(EQUIV_ECO_RTL),$(ECO_RECON)/stages)

# Against the base RTL, the same netlist must differ.
equivalence-eco-case: $(ECO_RECON)/final.gds $(ECO_RECON)/synth.v
	@$(call dry_run_skip,base_rtl)work=$(realpath $(B))/eco/fxr_recon/equivalence_base_rtl; \
	if $(MAKE) --no-print-directory equivalence-eco EQUIV_ECO_RTL="$(abspath $(RTL_fxr_recon))" EQUIV_ECO_WORK=$$work \
	        > $(ECO_RECON)/equivalence_base_rtl.log 2>&1; then \
	    echo "MISS  base_rtl proved equivalent"; exit 1; \
	elif suspect=$$($(call equivalence_suspect,$$work)) && [ -n "$$suspect" ]; then \
	    echo "ok    base_rtl not equivalent: $$suspect"; \
	else \
	    echo "MISS  base_rtl gave no verdict"; tail -10 $(ECO_RECON)/equivalence_base_rtl.log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

# As at the base: one corner a session, from constraints without the
# port drivers.
$(ECO_ABSTRACT)/abstract.sum: FORCE $(ECO_RECON)/final.gds
	$(call stamp,$@,$(ECO_RECON)/final.odb $(ECO_RECON)/final.spef flow/lib.tcl flow/fxr_recon/abstract.tcl $(SDC_fxr_recon),)

$(ECO_ABSTRACT)/fxr_recon.SS.lib: $(ECO_ABSTRACT)/abstract.sum
	mkdir -p $(ECO_ABSTRACT)/constraints
	for file in $(SDC_fxr_recon); do sed '/set_driving_cell/d' $$file > $(ECO_ABSTRACT)/$$file; done
	$(call layout,flow/fxr_recon/abstract.tcl,$(ECO_ABSTRACT),abstract.SS,CORNER=SS ROUTED=$(ECO_RECON))
	$(call layout,flow/fxr_recon/abstract.tcl,$(ECO_ABSTRACT),abstract.TT,CORNER=TT ROUTED=$(ECO_RECON))
	$(call layout,flow/fxr_recon/abstract.tcl,$(ECO_ABSTRACT),abstract.FF,CORNER=FF ROUTED=$(ECO_RECON))

eco-abstract: $(ECO_ABSTRACT)/fxr_recon.SS.lib ;

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# The top keeps the base's netlist, placement, tree and routes, and takes
# the ECO partition's views and layout. Its GDS is streamed again with
# the ECO partition's GDS merged in.
ECO_TOP_COPIES := final.def final.v synth.v scan_chains.txt

$(ECO_TOP)/final.sum: FORCE $(B)/fxr_top/final.gds $(ECO_ABSTRACT)/fxr_recon.SS.lib
	$(call stamp,$@,$(addprefix $(B)/fxr_top/,$(ECO_TOP_COPIES)) $(ECO_RECON)/final.gds $(ECO_ABSTRACT)/fxr_recon.lef flow/stream.py,)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.sum
	mkdir -p $(ECO_TOP)
	cp $(addprefix $(B)/fxr_top/,$(ECO_TOP_COPIES)) $(ECO_TOP)/
	klayout -zz -r flow/stream.py -rd design=$(ECO_TOP)/final.def -rd output=$@ \
	    -rd lefs="$(CELL_LEFS) $(ECO_ABSTRACT)/fxr_recon.lef" -rd cell_gds="$(CELL_GDS) $(ECO_RECON)/final.gds" \
	    -rd allow_empty="$(GDS_EMPTY)" > $(ECO_TOP)/stream.log 2>&1 || { tail -20 $(ECO_TOP)/stream.log; exit 1; }
	grep -h "^stream: wrote" $(ECO_TOP)/stream.log

eco-fxr_top: $(ECO_TOP)/final.gds ;

# ----------------------------------------------------------------------
# Own checks of the ECO revision
# ----------------------------------------------------------------------

# The same checks on the ECO's patched RTL and its layouts, with results
# under their own folder.
ECO_CHECKS      := $(CHECKS)/eco
ECO_XPROP_CASES := tests/cases/xprop/eco_cases.txt

.PHONY: checks-eco checks-eco-cases flat-timing-eco check-targets-eco xprop-eco xprop-eco-cases \
        scan-shift-eco scan-shift-eco-cases compare-top-eco compare-top-eco-case

ECO_CHECK_NAMES := $(CHECK_NAMES) compare-top

checks-eco:
	$(call run_checks,$(ECO_CHECKS),$(ECO_CHECK_NAMES),-eco)
	$(PYTHON) scripts/check_summary.py --checks $(ECO_CHECKS) --pending signoff/pending --revision ECO --suffix=-eco \
	    $(ECO_CHECK_NAMES)

checks-eco-cases: xprop-eco-cases scan-shift-eco-cases compare-top-eco-case equivalence-eco-case

# Flat timing on the ECO sign-off's netlists and parasitics. The ECO
# keeps the base floorplans, so the targets read those.
flat-timing-eco: $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory flat-timing CHECKS=$(ECO_CHECKS) CHECK_LEVELS=$(ECO) SIGNOFF_SUFFIX=_eco

check-targets-eco: $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory check-targets CHECKS=$(ECO_CHECKS) CHECK_LEVELS=$(ECO) FLOORPLANS=$(B) SIGNOFF_SUFFIX=_eco

# The committed design file names the patched sources under the default
# build folder, where sign-off reads them. The four-state runs take a
# copy that names this build's sources instead.
ECO_XPROP_DESIGN := $(ECO)/fxr_top_eco.json

$(ECO_XPROP_DESIGN): $(ECO_SRC)/.applied $(call sums,designs/fxr_top_eco.json)
	sed 's#"build/eco/src/#"$(ECO_SRC)/#' designs/fxr_top_eco.json > $@.new
	grep -q '"$(ECO_SRC)/rtl/' $@.new || { echo "xprop-eco: designs/fxr_top_eco.json names no build/eco/src"; exit 1; }
	mv $@.new $@

xprop-eco: $(ECO_XPROP_DESIGN)
	$(MAKE) --no-print-directory xprop CHECKS=$(ECO_CHECKS) XPROP_DESIGN=$(ECO_XPROP_DESIGN)

xprop-eco-cases: $(ECO_XPROP_DESIGN)
	$(MAKE) --no-print-directory xprop-cases CHECKS=$(ECO_CHECKS) XPROP_DESIGN=$(ECO_XPROP_DESIGN) \
	    XPROP_CASES=$(ECO_XPROP_CASES) XPROP_SOURCES=$(ECO_SRC)

scan-shift-eco: $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory scan-shift CHECKS=$(ECO_CHECKS) CHECK_LEVELS=$(ECO) CHECK_STAGE=final

# The ECO partition's netlist with a chain list that leaves out the first
# spare flop that the change uses must fail. (The ECO's own list is the
# base's, since the spare flops were links of the chains already.)
ECO_SHORT_CHAINS := $(ECO_CHECKS)/cases/short_chains.txt

scan-shift-eco-cases: $(ECO_TOP)/final.gds
	mkdir -p $(ECO_CHECKS)/cases
	flop=$$(awk '$$2 ~ /^spare_/ && $$3 ~ /^SDFH/ {print $$2; exit}' $(ECO_RECON)/eco.rpt); \
	test -n "$$flop" || { echo "MISS  no spare flop in $(ECO_RECON)/eco.rpt"; exit 1; }; \
	$(PYTHON) tests/cases/scan/drop_flop.py --chains $(ECO_RECON)/scan_chains.txt --flop $$flop --output $(ECO_SHORT_CHAINS)
	$(call dry_run_skip,short_chains)$(MAKE) --no-print-directory scan-shift CHECKS=$(ECO_CHECKS)/cases/short_chains CHECK_LEVELS=$(ECO) \
	    CHECK_STAGE=final SCAN_PARTITION_CHAINS=$(ECO_SHORT_CHAINS) > $(ECO_CHECKS)/short_chains.log 2>&1 \
	    && { echo "MISS  short_chains passed"; exit 1; } || true
	@if grep -q "^SCAN SHIFT FAIL" $(ECO_CHECKS)/cases/short_chains/scan/fxr_recon/run.log; then \
	    echo "ok    short_chains refused: $$(grep -m 1 'scan: ' $(ECO_CHECKS)/cases/short_chains/scan/fxr_recon/run.log | sed 's/.*scan: //')"; \
	else \
	    echo "MISS  short_chains did not finish"; tail -5 $(ECO_CHECKS)/short_chains.log; exit 1; \
	fi

# The ECO top's GDS against the base top's: equal outside the partition,
# and a different partition inside. Sign-off's frozen check refuses a top
# whose database is the base's byte for byte, so this stands in for it.
ECO_GDS_COMPARE = klayout -zz -r scripts/compare_top_gds.py -rd base=$(B)/fxr_top/final.gds -rd block=fxr_recon

compare-top-eco: $(ECO_TOP)/final.gds
	$(ECO_GDS_COMPARE) -rd eco=$(ECO_TOP)/final.gds

# A copy with one top-level cell moved a site must fail.
compare-top-eco-case: $(ECO_TOP)/final.gds
	mkdir -p $(ECO_CHECKS)/cases/moved_cell
	klayout -zz -r tests/cases/top_gds/move_instance.py -rd gds=$(ECO_TOP)/final.gds -rd block=fxr_recon \
	    -rd output=$(ECO_CHECKS)/cases/moved_cell/final.gds
	@if $(ECO_GDS_COMPARE) -rd eco=$(ECO_CHECKS)/cases/moved_cell/final.gds > $(ECO_CHECKS)/cases/moved_cell/run.log 2>&1; then \
	    echo "MISS  moved_cell passed"; exit 1; \
	elif grep -q "instances only in the base" $(ECO_CHECKS)/cases/moved_cell/run.log; then \
	    echo "ok    moved_cell refused: $$(grep -m 1 '^compare_top_gds' $(ECO_CHECKS)/cases/moved_cell/run.log | cut -c18-)"; \
	else \
	    echo "MISS  moved_cell failed for another reason"; tail -3 $(ECO_CHECKS)/cases/moved_cell/run.log; exit 1; \
	fi

# ----------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------

.PHONY: signoff-fxr_recon_eco signoff-fxr_top_eco

# The partition first, since the ECO top's levels check reads its report
signoff-fxr_recon_eco:
	/usr/bin/time -v signoff run signoff/fxr_recon_eco.toml -j $(SIGNOFF_JOBS_RECON) $(SIGNOFF_FLAGS) 2> $(B)/signoff-fxr_recon_eco.time

signoff-fxr_top_eco:
	/usr/bin/time -v signoff run signoff/fxr_top_eco.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_FLAGS) 2> $(B)/signoff-fxr_top_eco.time

# ----------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------

# Free and used spares of each level, for the integration notes
.PHONY: spare-inventory

spare-inventory: $(ECO_RECON)/final.gds $(B)/fxr_top/final.gds
	$(PYTHON) scripts/spare_inventory.py --def $(B)/fxr_recon/final.def --level "fxr_recon, base"
	$(PYTHON) scripts/spare_inventory.py --def $(ECO_RECON)/final.def --level "fxr_recon, ECO"
	$(PYTHON) scripts/spare_inventory.py --def $(B)/fxr_top/final.def --level "fxr_top, both revisions"
	$(PYTHON) scripts/spare_inventory.py --def $(ECO_RECON)/final.def --level "fxr_recon, ECO" \
	    --around 'u_mask_select.active_sel$$_SDFF_PP0_' --radius 20
