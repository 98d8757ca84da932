# ----------------------------------------------------------------------
# handoff.mk    Hand-off views of every revision and level
# ----------------------------------------------------------------------

HANDOFF         ?= $(B)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_LEVELS  := fxr_recon fxr_top
HANDOFF_DEEP    := fxr_recon_deep fxr_top_deep
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_JOBS    ?= 4
HANDOFF_CASES   := $(basename $(notdir $(wildcard tests/cases/handoff/*.sed)))

# The checks read each SDC in a fresh session of the open timer, as chip
# integration would, one corner a session.
TIMING_SESSION = openroad -no_splash -no_init -threads 1 -exit

.PHONY: handoff handoff-views handoff-revision handoff-pins handoff-pins-deep handoff-cases release-pins

# ----------------------------------------------------------------------
# Inputs by revision
# ----------------------------------------------------------------------

# Levels of each revision, partition first. The derivative's levels keep
# the base's cell and module names, and only their files take the
# level's name.
LEVELS_base := $(HANDOFF_LEVELS)
LEVELS_eco  := $(HANDOFF_LEVELS)
LEVELS_deep := $(HANDOFF_DEEP)

CELL_fxr_recon_deep := fxr_recon
CELL_fxr_top_deep   := fxr_top
cell_of = $(or $(CELL_$(1)),$(1))

# Each level's layout (GDS, DEF, netlist) and its database with
# parasitics. The ECO top keeps the base top's database, placement and
# routes, and takes the ECO partition's views and GDS.
LAYOUT_base_fxr_recon   := $(B)/fxr_recon
LAYOUT_base_fxr_top     := $(B)/fxr_top
LAYOUT_eco_fxr_recon    := $(ECO_RECON)
LAYOUT_eco_fxr_top      := $(ECO_TOP)
DATABASE_base_fxr_recon := $(B)/fxr_recon
DATABASE_base_fxr_top   := $(B)/fxr_top
DATABASE_eco_fxr_recon  := $(ECO_RECON)
DATABASE_eco_fxr_top    := $(B)/fxr_top
VIEWS_base              := $(ABSTRACT)
VIEWS_eco               := $(ECO_ABSTRACT)

LAYOUT_deep_fxr_recon_deep   := $(B)/fxr_recon_deep
LAYOUT_deep_fxr_top_deep     := $(B)/fxr_top_deep
DATABASE_deep_fxr_recon_deep := $(B)/fxr_recon_deep
DATABASE_deep_fxr_top_deep   := $(B)/fxr_top_deep
VIEWS_deep                   := $(DEEP_ABSTRACT)

handoff_inputs = $(foreach level,$(LEVELS_$(1)),$(addprefix $(LAYOUT_$(1)_$(level))/,final.gds final.def final.v) \
    $(addprefix $(DATABASE_$(1)_$(level))/,final.odb final.spef)) \
    $(VIEWS_$(1))/fxr_recon.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_$(1))/fxr_recon.$(corner).lib)

# ----------------------------------------------------------------------
# Cell views of the timing sessions
# ----------------------------------------------------------------------

# Run-time copies of the kit's sequential Liberty, in which the clock
# arcs of the clock gates carry no condition. With the kit's condition
# the timer passes no edge through a gate whose test enable is held at
# 1, and every gated register would go untimed in shift mode.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
CELL_LIBERTY    := $(PLATFORM_DIR)/lib/NLDM

$(HANDOFF_LIBERTY)/%.lib: $(CELL_LIBERTY)/%.lib
	mkdir -p $(dir $@)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^<')" -eq "$$(grep -c 'cell (ICG' $<)"
	mv $@.new $@

# $(call handoff_liberty,corner)
handoff_liberty = $(foreach vt,LVT SLVT,$(CELL_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(CELL_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CELL_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(CELL_LIBERTY)/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Every revision
# ----------------------------------------------------------------------

# The layouts, the ECO and the derivative are built first. handoff-views
# then takes the built revisions as they stand, each in a make of its
# own with its timing sessions side by side.
handoff: layout abstract-fxr_recon eco eco-abstract layout-deep abstract-fxr_recon_deep
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-revision REVISION=base THREADS=1
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-revision REVISION=eco THREADS=1
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-revision REVISION=deep THREADS=1
	$(MAKE) --no-print-directory handoff-pins
	$(MAKE) --no-print-directory handoff-pins-deep
	cd $(HANDOFF) && for revision in base eco deep; do \
	    (cd $$revision && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256); \
	done
	grep -h "^HANDOFF SDC\|^LEF PINS\|PIN ORDER\|PIN EDGES" $(HANDOFF)/base/checks.txt $(HANDOFF)/eco/checks.txt \
	    $(HANDOFF)/eco/pin_order.txt $(HANDOFF)/deep/checks.txt $(HANDOFF)/deep/pin_order.txt

# The ECO revision's pins must stand exactly where the base's do.
handoff-pins:
	rm -f $(HANDOFF)/eco/pin_order.txt
	mkdir -p $(HANDOFF_WORK)
	for level in $(HANDOFF_LEVELS); do \
	    $(PYTHON) scripts/pin_order.py compare $(HANDOFF)/base/$$level/$$level.pins.txt \
	        $(HANDOFF)/eco/$$level/$$level.pins.txt > $(HANDOFF_WORK)/pin_order.$$level.txt \
	        || { cat $(HANDOFF_WORK)/pin_order.$$level.txt; exit 1; }; \
	done
	for level in $(HANDOFF_LEVELS); do sed "s/^/$$level: /" $(HANDOFF_WORK)/pin_order.$$level.txt; done \
	    > $(HANDOFF)/eco/pin_order.txt
	cat $(HANDOFF)/eco/pin_order.txt

# The derivative's dies are larger. Its top must keep the base top's
# edges and order, and only the positions may differ. Its partition is
# held to the base's edges only, because the pin placer orders each
# edge by the partition's own placement.
handoff-pins-deep:
	rm -f $(HANDOFF)/deep/pin_order.txt
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/pin_order.py compare --by-edge $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt \
	    $(HANDOFF)/deep/fxr_recon_deep/fxr_recon_deep.pins.txt > $(HANDOFF_WORK)/pin_order.fxr_recon_deep.txt \
	    || { cat $(HANDOFF_WORK)/pin_order.fxr_recon_deep.txt; exit 1; }
	$(PYTHON) scripts/pin_order.py compare --by-order $(HANDOFF)/base/fxr_top/fxr_top.pins.txt \
	    $(HANDOFF)/deep/fxr_top_deep/fxr_top_deep.pins.txt > $(HANDOFF_WORK)/pin_order.fxr_top_deep.txt \
	    || { cat $(HANDOFF_WORK)/pin_order.fxr_top_deep.txt; exit 1; }
	for level in $(HANDOFF_DEEP); do sed "s/^/$$level: /" $(HANDOFF_WORK)/pin_order.$$level.txt; done \
	    > $(HANDOFF)/deep/pin_order.txt
	cat $(HANDOFF)/deep/pin_order.txt

# ----------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------

ifneq ($(REVISION),)

OUT  := $(HANDOFF)/$(REVISION)
WORK := $(HANDOFF_WORK)/$(REVISION)

LEVELS := $(LEVELS_$(REVISION))
ifeq ($(LEVELS),)
$(error handoff: no revision $(REVISION), only base, eco and deep)
endif
PARTITION_LEVEL := $(firstword $(LEVELS))
TOP_LEVEL       := $(word 2,$(LEVELS))

# The timing sessions read the partition's views under its cell name.
# The base's and the ECO's hand-off files carry that name already.
ifeq ($(PARTITION_LEVEL),fxr_recon)
CELL_VIEWS := $(OUT)/fxr_recon
else
CELL_VIEWS := $(WORK)/$(PARTITION_LEVEL)/cell

$(CELL_VIEWS)/fxr_recon.%: $(OUT)/$(PARTITION_LEVEL)/$(PARTITION_LEVEL).%
	mkdir -p $(dir $@)
	cp $< $@
endif

HANDOFF_FILES := $(foreach level,$(LEVELS), \
    $(addprefix $(OUT)/$(level)/$(level),.gds .v .lef .pins.txt \
        $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc))))
HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(WORK)/$(level)/lef_pins.txt \
    $(foreach mode,$(HANDOFF_MODES),$(WORK)/$(level)/check.$(mode).txt))

handoff-revision: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	cat $(HANDOFF_CHECKS) > $(OUT)/checks.txt
	grep -h "^HANDOFF SDC\|^LEF PINS" $(OUT)/checks.txt

# Every signal pin of the abstract where the layout has it
define lef_pins
$(WORK)/$(1)/lef_pins.txt: $(OUT)/$(1)/$(1).lef $(OUT)/$(1)/$(1).pins.txt $(call sums,scripts/pin_order.py)
	mkdir -p $$(dir $$@)
	$(PYTHON) scripts/pin_order.py lef --lef $(OUT)/$(1)/$(1).lef --pins $(OUT)/$(1)/$(1).pins.txt > $$@.new \
	    || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(eval $(call lef_pins,$(level))))

# A revision that is not built stops here, before any session starts.
HANDOFF_INPUTS  := $(call handoff_inputs,$(REVISION))
HANDOFF_MISSING := $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))
ifneq ($(HANDOFF_MISSING),)
$(error handoff: the $(REVISION) revision is not built, missing $(HANDOFF_MISSING) (make layout, make eco and make layout-deep build the revisions))
endif

# The views follow the sums of the revision's inputs, not the inputs'
# own rules, so that this make never starts a layout stage.
INPUTS := $(WORK)/inputs.sum

$(INPUTS): FORCE
	$(call stamp,$@,$(HANDOFF_INPUTS),)

# ----------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------

# One extraction serves every corner, as in sign-off: the kit has a
# single set of RC rules, so each corner's SPEF is the same file.
define copied_views
$(OUT)/$(1)/$(1).gds: $(INPUTS)
	mkdir -p $$(dir $$@)
	cp $(LAYOUT_$(REVISION)_$(1))/final.gds $$@

$(OUT)/$(1)/$(1).v: $(INPUTS)
	mkdir -p $$(dir $$@)
	cp $(LAYOUT_$(REVISION)_$(1))/final.v $$@

$(OUT)/$(1)/$(1).%.spef: $(INPUTS)
	mkdir -p $$(dir $$@)
	cp $(DATABASE_$(REVISION)_$(1))/final.spef $$@

$(OUT)/$(1)/$(1).pins.txt: $(INPUTS) $(call sums,scripts/pin_order.py)
	mkdir -p $$(dir $$@)
	$(PYTHON) scripts/pin_order.py write --def $(LAYOUT_$(REVISION)_$(1))/final.def --output $$@
endef

$(foreach level,$(LEVELS),$(eval $(call copied_views,$(level))))

# The partition's views are those that the revision's top was built and
# timed with.
$(OUT)/$(PARTITION_LEVEL)/$(PARTITION_LEVEL).lef: $(INPUTS)
	mkdir -p $(dir $@)
	cp $(VIEWS_$(REVISION))/fxr_recon.lef $@

$(OUT)/$(PARTITION_LEVEL)/$(PARTITION_LEVEL).%.lib: $(INPUTS)
	mkdir -p $(dir $@)
	cp $(VIEWS_$(REVISION))/fxr_recon.$*.lib $@

# ----------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------

# Written as the partition's are: one corner a session, from the routed
# top with its constraints less the port drivers, reading the
# partition's views of the same corner. A hand-off of the partition
# alone, as in CI, has no top.
ifneq ($(TOP_LEVEL),)
TOP_VIEWS := $(WORK)/$(TOP_LEVEL)/views

$(TOP_VIEWS)/constraints.ok: $(call sums,$(SDC_$(TOP_LEVEL)))
	mkdir -p $(TOP_VIEWS)/constraints
	for file in $(SDC_$(TOP_LEVEL)); do sed '/set_driving_cell/d' $$file > $(TOP_VIEWS)/$$file; done
	touch $@

$(TOP_VIEWS)/fxr_top.%.lib: $(TOP_VIEWS)/constraints.ok $(call sums,flow/fxr_top/abstract.tcl flow/lib.tcl) \
        $(INPUTS) $(CELL_VIEWS)/fxr_recon.lef $(CELL_VIEWS)/fxr_recon.%.lib
	$(call layout,flow/fxr_top/abstract.tcl,$(TOP_VIEWS),abstract.$*,CORNER=$* \
	    ROUTED=$(DATABASE_$(REVISION)_$(TOP_LEVEL)) BLOCK_VIEWS=$(CELL_VIEWS))

$(TOP_VIEWS)/fxr_top.lef: $(TOP_VIEWS)/fxr_top.SS.lib ;

$(OUT)/$(TOP_LEVEL)/$(TOP_LEVEL).lef: $(TOP_VIEWS)/fxr_top.lef
	mkdir -p $(dir $@)
	cp $< $@

$(OUT)/$(TOP_LEVEL)/$(TOP_LEVEL).%.lib: $(TOP_VIEWS)/fxr_top.%.lib
	mkdir -p $(dir $@)
	cp $< $@
endif

# ----------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------

# $(call timing_session,level,corner,sdc,role,log[,arrivals])
# The log is judged afterwards, so a session that stops still leaves
# one, and the judgement fails on what it lacks.
timing_session = LEVEL=$(call cell_of,$(1)) CORNER=$(2) SDC=$(3) ROLE=$(4) ARRIVALS=$(6) \
    NETLIST=$(OUT)/$(1)/$(1).v SPEF=$(OUT)/$(1)/$(1).$(2).spef BLOCK_VIEWS=$(CELL_VIEWS) \
    LIBERTY="$(call handoff_liberty,$(2)) $(level_liberty_$(1))" \
    $(TIMING_SESSION) scripts/handoff_timing.tcl > $(5) 2>&1

level_views_$(PARTITION_LEVEL)   :=
level_views_$(TOP_LEVEL)         := $(CELL_VIEWS)/fxr_recon.lef $(foreach corner,$(HANDOFF_CORNERS),$(CELL_VIEWS)/fxr_recon.$(corner).lib)
level_liberty_$(PARTITION_LEVEL)  =
level_liberty_$(TOP_LEVEL)        = $(CELL_VIEWS)/fxr_recon.$*.lib

# $(call constraints,level,mode)
define constraints
$(WORK)/$(1)/arrivals.$(2).%.txt: $(OUT)/$(1)/$(1).v $(OUT)/$(1)/$(1).%.spef $(level_views_$(1)) \
        $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_LVT_%_nldm_220123.lib $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_SLVT_%_nldm_220123.lib \
        $(call sums,$(SDC_$(1)) scripts/handoff_timing.tcl)
	mkdir -p $$(dir $$@)
	rm -f $$@
	$$(call timing_session,$(1),$$*,constraints/$(call cell_of,$(1)).$(2).sdc,reference,$(WORK)/$(1)/reference.$(2).$$*.log,$$@) \
	    || { tail -20 $(WORK)/$(1)/reference.$(2).$$*.log; exit 1; }
	test -s $$@

# One file a corner, since the budgets count from the mean arrival, which
# no single register matches within 1 ps at every corner.
$(OUT)/$(1)/$(1).$(2).%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(WORK)/$(1)/arrivals.$(2).$(corner).txt) \
        $(INPUTS) $(level_views_$(1)) $(call sums,scripts/handoff_sdc.tcl flow/lib.tcl)
	$$(call layout,scripts/handoff_sdc.tcl,$(WORK)/$(1),writer.$(2).$$*,LEVEL=$(call cell_of,$(1)) MODE=$(2) CORNER=$$* \
	    LAYOUT=$(DATABASE_$(REVISION)_$(1)) BLOCK_VIEWS=$(CELL_VIEWS) OUTPUT=$$@ \
	    ARRIVALS="$(foreach corner,$(HANDOFF_CORNERS),$(WORK)/$(1)/arrivals.$(2).$(corner).txt)")
	grep -h "^handoff_sdc:" $(WORK)/$(1)/writer.$(2).$$*.log

$(WORK)/$(1)/standalone.$(2).%.log: $(OUT)/$(1)/$(1).$(2).%.sdc $(call sums,scripts/handoff_timing.tcl)
	-$$(call timing_session,$(1),$$*,$$<,standalone,$$@)

$(WORK)/$(1)/check.$(2).txt: $(foreach corner,$(HANDOFF_CORNERS),$(WORK)/$(1)/standalone.$(2).$(corner).log) \
        $(call sums,scripts/check_handoff_sdc.py)
	$(PYTHON) scripts/check_handoff_sdc.py --name "$(REVISION) $(1) $(2)" --output $$@.new \
	    $(foreach corner,$(HANDOFF_CORNERS),--pair $(corner) $(WORK)/$(1)/reference.$(2).$(corner).log \
	        $(WORK)/$(1)/standalone.$(2).$(corner).log) > /dev/null || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call constraints,$(level),$(mode)))))

endif

# ----------------------------------------------------------------------
# Pins against an earlier release
# ----------------------------------------------------------------------

# EARLIER is the hand-off folder of the release to compare with, built
# from its own commit. Each level's LEF must keep its outline and every
# pin shape.
EARLIER ?=

release-pins:
	@test -n "$(EARLIER)" || { echo "release-pins: set EARLIER to the earlier release's hand-off folder"; exit 1; }
	@status=0; for level in $(HANDOFF_LEVELS); do \
	    $(PYTHON) scripts/compare_lef_pins.py $(EARLIER)/base/$$level/$$level.lef $(HANDOFF)/base/$$level/$$level.lef \
	        || status=1; \
	done > $(HANDOFF)/release_pins.txt; cat $(HANDOFF)/release_pins.txt; exit $$status

# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

# Each case breaks a copy of the base partition's functional SDC, and the
# check must refuse it at the slow corner. The sessions of the cases run
# side by side, one thread each.
CASE_WORK := $(HANDOFF_WORK)/cases

handoff-cases: $(foreach vt,LVT SLVT,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	@test -n "$(HANDOFF_CASES)" || { echo "handoff-cases: no cases in tests/cases/handoff"; exit 1; }
	@test -f $(HANDOFF)/base/fxr_recon/fxr_recon.func.SS.sdc || { echo "handoff-cases: run make handoff first"; exit 1; }
	@rm -rf $(CASE_WORK) && mkdir -p $(CASE_WORK)
	@for name in $(HANDOFF_CASES); do \
	    sdc=$(CASE_WORK)/$$name.sdc; \
	    sed -f tests/cases/handoff/$$name.sed $(HANDOFF)/base/fxr_recon/fxr_recon.func.SS.sdc > $$sdc; \
	    if cmp -s $$sdc $(HANDOFF)/base/fxr_recon/fxr_recon.func.SS.sdc; then echo "MISS  $$name changed nothing"; exit 1; fi; \
	done
	@for name in $(HANDOFF_CASES); do \
	    LEVEL=fxr_recon CORNER=SS SDC=$(CASE_WORK)/$$name.sdc ROLE=standalone ARRIVALS= LIBERTY="$(call handoff_liberty,SS)" \
	        NETLIST=$(HANDOFF)/base/fxr_recon/fxr_recon.v SPEF=$(HANDOFF)/base/fxr_recon/fxr_recon.SS.spef \
	        $(TIMING_SESSION) scripts/handoff_timing.tcl > $(CASE_WORK)/$$name.SS.log 2>&1 & \
	done; wait
	@for name in $(HANDOFF_CASES); do \
	    log=$(CASE_WORK)/$$name.SS.log; \
	    if ! grep -q "^handoff: sdc begin" $$log; then \
	        echo "MISS  $$name stopped before its SDC"; tail -5 $$log; exit 1; \
	    elif $(PYTHON) scripts/check_handoff_sdc.py --name "case $$name" \
	            --pair SS $(HANDOFF_WORK)/base/fxr_recon/reference.func.SS.log $$log > $(CASE_WORK)/$$name.txt; then \
	        echo "MISS  $$name passed"; exit 1; \
	    else \
	        echo "ok    $$name refused: $$(grep -m 1 '^fault' $(CASE_WORK)/$$name.txt | cut -c7-)"; \
	    fi; \
	done
	@lef=$(CASE_WORK)/moved_lef_pin.lef; \
	sed -f tests/cases/handoff/pins/moved_lef_pin.sed $(HANDOFF)/base/fxr_recon/fxr_recon.lef > $$lef; \
	if $(PYTHON) scripts/pin_order.py lef --lef $$lef --pins $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt \
	        > $(CASE_WORK)/moved_lef_pin.txt; then \
	    echo "MISS  moved_lef_pin passed"; exit 1; \
	else \
	    echo "ok    moved_lef_pin refused: $$(grep -m 1 '^fault' $(CASE_WORK)/moved_lef_pin.txt | cut -c7-)"; \
	fi
	@if $(PYTHON) scripts/compare_lef_pins.py $(HANDOFF)/base/fxr_recon/fxr_recon.lef $(CASE_WORK)/moved_lef_pin.lef \
	        > $(CASE_WORK)/moved_lef_pin.release.txt; then \
	    echo "MISS  moved_lef_pin passed the release comparison"; exit 1; \
	else \
	    echo "ok    moved_lef_pin refused by the release comparison: $$(head -1 $(CASE_WORK)/moved_lef_pin.release.txt)"; \
	fi
	@pins=$(CASE_WORK)/moved_pin.pins.txt; \
	sed -f tests/cases/handoff/pins/moved_pin.sed $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt > $$pins; \
	if $(PYTHON) scripts/pin_order.py compare $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt $$pins > $(CASE_WORK)/moved_pin.txt; then \
	    echo "MISS  moved_pin passed"; exit 1; \
	else \
	    echo "ok    moved_pin refused: $$(grep -m 1 '^fault' $(CASE_WORK)/moved_pin.txt | cut -c7-)"; \
	fi
	@pins=$(CASE_WORK)/swapped_pins.pins.txt; \
	sed -f tests/cases/handoff/pins/swapped_pins.sed $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt > $$pins; \
	if cmp -s $$pins $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt; then echo "MISS  swapped_pins changed nothing"; exit 1; fi; \
	if $(PYTHON) scripts/pin_order.py compare --by-order $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt $$pins \
	        > $(CASE_WORK)/swapped_pins.txt; then \
	    echo "MISS  swapped_pins passed the order comparison"; exit 1; \
	else \
	    echo "ok    swapped_pins refused by the order comparison: $$(grep -m 1 '^fault' $(CASE_WORK)/swapped_pins.txt | cut -c7-)"; \
	fi
	@pins=$(CASE_WORK)/other_edge.pins.txt; \
	sed -f tests/cases/handoff/pins/other_edge.sed $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt > $$pins; \
	if cmp -s $$pins $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt; then echo "MISS  other_edge changed nothing"; exit 1; fi; \
	if $(PYTHON) scripts/pin_order.py compare --by-edge $(HANDOFF)/base/fxr_recon/fxr_recon.pins.txt $$pins \
	        > $(CASE_WORK)/other_edge.txt; then \
	    echo "MISS  other_edge passed the edge comparison"; exit 1; \
	else \
	    echo "ok    other_edge refused by the edge comparison: $$(grep -m 1 '^fault' $(CASE_WORK)/other_edge.txt | cut -c7-)"; \
	fi
