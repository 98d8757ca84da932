# ----------------------------------------------------------------------
# finish.tcl    Partition fill, final timing and database
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/route.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_recon/setup.tcl

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Fillers of both thresholds, since a gap takes the implant of its
# neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef  $results/final.spef
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {fanout cap slew} \
        > $results/final.setup.$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $results/final.hold.$corner.rpt
    report_clock_latency -corner $corner > $results/final.latency.$corner.rpt
    report_clock_skew    -corner $corner > $results/final.skew.$corner.rpt
}
report_tns
report_wns
record_figures final

# ----------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------

# As at placement, the copy for the equivalence check has no scan
# outputs, since the RTL ties them low. The database is written above.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/final.eq.v
