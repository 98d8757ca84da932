# ----------------------------------------------------------------------
# finish.tcl    Top fill, final timing and database
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/route.odb
set corners  {SS FF}
set ::clock_tree_built 1
source flow/fxr_top/setup.tcl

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
# Static drop
# ----------------------------------------------------------------------

# As at placement, but each partition draws the power of its own
# sign-off run, and the grid is the routed one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
foreach sram [instances_of fakeregfile_128x64] {
    set_pdnsim_inst_power -inst [$sram getName] -power 0.002
}
foreach partition [instances_of fxr_recon] {
    set_pdnsim_inst_power -inst [$partition getName] -power $::env(PARTITION_POWER)
}

set die [[ord::get_db_block] getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
foreach {supply parity volts} {VDD 0 0.63 VSS 1 0} {
    set bumps [open $results/final.bumps.$supply.csv w]
    for {set column 0} {12.5 + 25 * $column + 8 <= $die_width} {incr column} {
        for {set row 0} {12.5 + 25 * $row + 8 <= $die_height} {incr row} {
            if {($column + $row) % 2 == $parity} {
                puts $bumps "[expr {12.5 + 25 * $column}],[expr {12.5 + 25 * $row}],16,$volts"
            }
        }
    }
    close $bumps
    analyze_power_grid -net $supply -corner SS -vsrc $results/final.bumps.$supply.csv \
        -voltage_file $results/final.drop.$supply.csv
}
