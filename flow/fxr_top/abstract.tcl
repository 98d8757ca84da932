# ----------------------------------------------------------------------
# abstract.tcl    Top LEF and timing view of one corner
# ----------------------------------------------------------------------

# One corner a session, as for the partition, with the partition's own
# view of the same corner.

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)
set routed   $::env(ROUTED)
set views    $::env(BLOCK_VIEWS)

set corner $::env(CORNER)
read_cells $corner [list $views/fxr_recon.lef] [list $views/fxr_recon.%s.lib]
read_db $routed/final.odb

# These constraints are the top's without the port drivers, timed on the
# built tree, so that the view carries its insertion delay.
set ::clock_tree_built 1
read_spef $routed/final.spef
read_sdc $results/constraints/fxr_top.func.sdc
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name fxr_top_$corner -cell_name fxr_top $results/fxr_top.$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/fxr_top.lef
}
