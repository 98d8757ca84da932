# ----------------------------------------------------------------------
# flat_extract.tcl    Netlist and parasitics of one routed level
# ----------------------------------------------------------------------

read_db $::env(DATABASE)

# The kit has one set of extraction rules, so the slow and the fast
# corner read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_spef    $::env(SPEF)
write_verilog $::env(NETLIST)
