`verilator_config
// ----------------------------------------------------------------------
// fxr_compare_tb.vlt    Simulator waivers of the comparison testbench
// ----------------------------------------------------------------------

// The model's 32-bit constants against its 64-bit counts
lint_off -rule WIDTHEXPAND -file "*model/fxr_model_pkg.sv"
