# ----------------------------------------------------------------------
# tools.mk    Command lines of the four design tools
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 8
LAYOUT_HOOKS := $(CURDIR)/tools/hooks
export PLATFORM_DIR LAYOUT_HOOKS

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call synthesize,top,out_dir,sdc,rtl,block_libs[,only_cells[,defines]])
define synthesize
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_RTL="$(4)" \
	SYNTH_BLOCK_LIBS="$(5)" SYNTH_ONLY_CELLS="$(6)" SYNTH_DEFINES="$(7)" THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040" $(2)/synth.log
endef

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# One session on a script, for callers that judge its status themselves.
PNR_SCRIPT = laypnr -exit -no_splash -threads $(THREADS)

# $(call layout,script,results_dir,log_name[,environment])
define layout
	mkdir -p $(2)
	$(4) RESULTS=$(2) $(PNR_SCRIPT) $(1) > $(2)/$(3).log 2>&1 \
	    || { tail -30 $(2)/$(3).log; exit 1; }
	grep -h "^figures:" $(2)/$(3).log || true
endef

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# $(call simulate,file_list,top,seed[,plusargs])
define simulate
	poppy sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# $(call equivalence,top,netlist,work_dir,rtl,synthesis_stages)
# The reference drops the scan outputs and the job holds scan_en at 0,
# so the proof covers the functional netlist, from a reset of two
# cycles. The checker refuses links and inputs in its own folder, hence
# the real path and the subfolders.
define equivalence
	rm -rf $(3) && mkdir -p $(3)/ref $(3)/net $(3)/hints
	cp $(2) $(3)/net/netlist.v
	cp -r $(5) $(3)/hints/stages
	gatesyn ref --top $(1) --threads $(THREADS) --remove-port scan_out \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --findings $(3)/ref/findings.txt -o $(3)/ref/ref.v $(4) > $(3)/ref.log 2>&1 \
	    || { tail -20 $(3)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(3)/job.yaml
	cd $(3) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

space := $(empty) $(empty)
comma := ,

EQUIV_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------

define tool_versions
	gatesyn --version
	laypnr -version
	poppy --version
	eqcheck --version
endef
