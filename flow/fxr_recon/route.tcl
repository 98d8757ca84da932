# ----------------------------------------------------------------------
# route.tcl    Partition detailed route
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/global.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_recon/setup.tcl

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The guides are those of the global route, saved with its database.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $results/route.drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

check_placement
record_figures route 0
write_db $results/route.odb
