# ----------------------------------------------------------------------
# clock.tcl    Partition clock tree and timing repair
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/place.odb
set corners  {SS FF}
source flow/fxr_recon/setup.tcl

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, in place of
# the platform's mean clock wire, which has nearly three times its
# resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The SRAM clock pins are taken off the clock before the tree and hung on
# the register tree after, because the tree builder would give them a
# tree of their own, clocked well ahead of the registers.
set sram_clocks {}
foreach sram [instances_of fakeregfile_128x64] {
    foreach pin {wclk rclk} {
        set iterm [$sram findITerm $pin]
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# LVT buffers, skew within 30 ps and slew at the registers within 45 ps
# at SS, which leaves the 60 ps limit at TT well met. The build itself is
# the tool's hook, since the bounds are options of its own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root    BUFx12f_ASAP7_75t_L
set clock_skew    30
set clock_slew    45
source $::env(LAYOUT_HOOKS)/clock_tree.tcl

source flow/sram_clocks.tcl

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean register arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/fxr_recon.func.sdc
free_scan_enable
estimate_parasitics -placement

foreach corner $corners {
    report_clock_latency -corner $corner > $results/clock.latency.$corner.rpt
    report_clock_skew    -corner $corner > $results/clock.skew.$corner.rpt
}
report_cts -out_file $results/clock.cts.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Hold is repaired once, at global route, where the wires are nearer
# the final ones.
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
global_connect
check_placement

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > $results/clock.setup.rpt
report_checks -path_delay min -group_path_count 20 > $results/clock.hold.rpt
report_tns
report_wns

record_figures clock
write_db $results/clock.odb
