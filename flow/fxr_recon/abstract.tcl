# ----------------------------------------------------------------------
# abstract.tcl    Partition LEF and timing view of one corner
# ----------------------------------------------------------------------

# One corner a session: with two loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top.

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set routed   $::env(ROUTED)

set corner $::env(CORNER)
read_cells $corner
read_db $routed/final.odb

# These constraints are the partition's without the port drivers, timed
# on the built tree, so that the view carries its insertion delay.
set ::clock_tree_built 1
read_spef $routed/final.spef
read_sdc $results/constraints/fxr_recon.func.sdc
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name fxr_recon_$corner -cell_name fxr_recon $results/fxr_recon.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/fxr_recon.lef
}
