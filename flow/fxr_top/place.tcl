# ----------------------------------------------------------------------
# place.tcl    Top placement, scan chains, repair and grid drop
# ----------------------------------------------------------------------

set start_db $::env(RESULTS)/floorplan.odb
source flow/fxr_top/setup.tcl

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------

# Timing-driven placement leaves the netlist alone. Its repair passes run
# while the cells still overlap, and in release 1.0 they left 3,361
# buffers in a top that met setup by 186 ps after placement. The repair
# after placement buffers what the spread cells need.
global_placement -timing_driven -virtual_cts -density 0.62 -keep_resize_below_overflow 0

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
set spare_other_clocks {ring_clk}
source flow/spares.tcl

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The partitions' chains reach the top's ports through the RTL. The top
# stitches its own: three on clk and one on ring_clk.
set scan_chains {{clk 16} {clk 17} {clk 18} {ring_clk 19}}
source flow/scan_stitch.tcl

global_placement -incremental -timing_driven -virtual_cts -density 0.62 -keep_resize_below_overflow 0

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

# ----------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values. Each SRAM draws 2 mW at full access, and each partition
# the power of its own sign-off run; other cells take their computed power.
# Bumps sit on a 25 um checkerboard, VDD and VSS alternating, so each
# rail is fed every 50 um, by 16 um pads on the M9 straps.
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
    set bumps [open $results/bumps.$supply.csv w]
    for {set column 0} {12.5 + 25 * $column + 8 <= $die_width} {incr column} {
        for {set row 0} {12.5 + 25 * $row + 8 <= $die_height} {incr row} {
            if {($column + $row) % 2 == $parity} {
                puts $bumps "[expr {12.5 + 25 * $column}],[expr {12.5 + 25 * $row}],16,$volts"
            }
        }
    }
    close $bumps
    analyze_power_grid -net $supply -vsrc $results/bumps.$supply.csv \
        -voltage_file $results/drop.$supply.csv
}
