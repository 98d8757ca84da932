# ----------------------------------------------------------------------
# compare.mk    Equivalence of the current netlist to the reference
# ----------------------------------------------------------------------

COMPARE_THREADS := 4

# $(call reference_equivalence,golden_top,golden_rtl,top,netlist,work_dir,synthesis_stages)
# The proof starts from two cycles of rst_n at 0, with the registers
# free, because a job with registers paired one to one stopped undecided
# at the buffer's read addresses (run record reference_compare). The job
# holds scan_en at 0. The scan outputs are tied low on both sides before
# stitching, so the golden keeps them.
define reference_equivalence
	rm -rf $(5) && mkdir -p $(5)/ref $(5)/net $(5)/hints
	cp $(4) $(5)/net/netlist.v
	cp -r $(6) $(5)/hints/stages
	gatesyn ref --top $(1) --threads $(COMPARE_THREADS) \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --findings $(5)/ref/findings.txt -o $(5)/ref/ref.v $(2) > $(5)/ref.log 2>&1 \
	    || { tail -20 $(5)/ref.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['hints/stages']"; \
	  echo "threads: $(COMPARE_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(5)/job.yaml
	cd $(5) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status; tail -5 run.log; exit $$status
endef

# A proof that found a difference, and the register it points at
EQUIV_DIFFERS      := 1
equivalence_suspect = grep -m 1 'diagnosis: suspect' $(1)/run.log | sed 's/.*diagnosis: //'
