# ----------------------------------------------------------------------
# global.tcl    Partition global route and repair on its wires
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/clock.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_recon/setup.tcl

set_wire_rc -clock -layer M5

# The LVT delay cells are freed for hold repair. They take a third of the
# buffers that plain ones would.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Signals on M2 to M6 (M1 for pin access), the tree on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The SRAM pins stand on every third M4 track of their edge, and the
# gcells across that edge overflowed at the stock 0.25 on M4. Over the
# SRAMs only M6 runs east to west, and it overflowed there too.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# Reports of an earlier run go first, so that those left are this run's.
file delete $results/global.congestion.rpt $results/global.congestion.repair.rpt
global_route -congestion_report_file $results/global.congestion.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# Hold is repaired with 8 ps in hand at both corners. In release 1.0
# sign-off read the worst hold end 4.1 ps below the repair's target, and
# flat timing 0.1 ps below that, so 8 ps leaves about 4 ps at sign-off.
set hold_margin 8

# A configuration can have the repair see the inputs earlier by
# INPUT_HOLD_MARGIN (ps). Their budgets are put back after the repair,
# so only the repair's target at the input ends moves.
set input_margin [expr {[info exists ::env(INPUT_HOLD_MARGIN)] ? $::env(INPUT_HOLD_MARGIN) : 0}]
set input_ports  [all_inputs -no_clocks]
if {$input_margin > 0} {
    set input_clock [at_mean_arrival clk]
    set_input_delay {*}$input_clock -min [expr {-$input_margin}] $input_ports
}
source $::env(LAYOUT_HOOKS)/hold_repair.tcl
if {$input_margin > 0} {
    set_input_delay {*}$input_clock -min 0 $input_ports
}

detailed_placement
global_route -end_incremental -congestion_report_file $results/global.congestion.repair.rpt
global_connect
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > $results/global.setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/global.hold.rpt
foreach corner $corners {
    report_clock_latency -corner $corner > $results/global.latency.$corner.rpt
}
report_tns
report_wns

record_figures global
write_db $results/global.odb
