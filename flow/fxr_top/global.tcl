# ----------------------------------------------------------------------
# global.tcl    Top global route and repair on its wires
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/clock.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_top/setup.tcl

set_wire_rc -clock -layer M5

# The LVT delay cells are freed for hold repair. They take a third of the
# buffers that plain ones would.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Signals on M2 to M7 (M1 for pin access), the tree on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The SRAM pins stand on every third M4 track of their edge, and the
# gcells across that edge overflowed at the stock 0.25 on M4.
set_global_routing_layer_adjustment M4 0.10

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

# Flat timing measures the budgets from the mean arrival over the
# registers of both levels, which at FF lies before the top's own: a top
# scan chain's first flop read +8.5 ps here and -3.8 ps flat in the
# release 1.1 trial, about 12 ps apart. With the spare flops, one of
# which is now the first flop of a chain, the release 1.2 trial read
# -2.9 ps flat with 12 ps, about 19 ps apart. Those inputs' minimum delay
# is taken 24 ps lower for the repair alone, so that flat timing keeps
# the margin too.
set top_scan_in [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core -min -24 $top_scan_in

# Hold is repaired with 10 ps in hand at both corners. In release 1.0
# sign-off read the worst hold end 4.1 ps below the repair's target, and
# flat timing 0.1 ps below that. With the SRAM feeds moved down the tree
# in release 1.2, a top SRAM's write data lost 5.7 ps from an 8 ps
# target to flat timing, so the top keeps 2 ps more. The deep top's
# SRAM write data lost 10.8 ps to sign-off at that margin, and its
# configuration asks for more. The base top of release 1.6 read 7.0 ps
# at sign-off with 10, and its configuration asks for 9, to keep the
# block's hold cells within their goal (run record of release 1.6).
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
source $::env(LAYOUT_HOOKS)/hold_repair.tcl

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
