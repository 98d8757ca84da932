# ----------------------------------------------------------------------
# place.tcl    Partition placement, scan chains and repair
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/floorplan.odb
source flow/fxr_recon/setup.tcl

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density 0.62

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Every row point within 15 um of a group's place leaves about 5 um for
# the group's own spread and the sampling, inside the 20 um bound. The
# 4 um band in front of a macro's pins holds five hold cells on each of
# its 144 inputs at half density.
set spare_radius       15.0
set spare_pin_band     4.0
set spare_clock        clk
set spare_other_clocks {}
source flow/spares.tcl

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set scan_chains {{clk 0} {clk 1} {clk 2} {clk 3}}
source flow/scan_stitch.tcl

global_placement -incremental -timing_driven -virtual_cts -density 0.62

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > $results/place.setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/place.hold.rpt
report_tns
report_wns

record_figures place
write_db      $results/place.odb
write_def     $results/place.def
write_verilog $results/place.v

# The equivalence check compares against the RTL, whose scan outputs
# are tied low, so its copy of the netlist has none.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/place.eq.v
