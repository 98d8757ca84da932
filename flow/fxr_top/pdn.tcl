# ----------------------------------------------------------------------
# pdn.tcl    Top power grid, rails to the M8/M9 mesh
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# M8 and M9 carry power only, fed from the bumps; M7 takes it down to
# the top's own M5/M6 straps and to the partitions' M6 pins. Cuts above
# M6 follow the kit's via spacing, which the default arrays break. The
# bumps stand on a 25 um checkerboard from 12.5 um, so each M9 pair is
# centred on a bump column and every 16 um pad covers a strap of its
# own net.
#
# M7 at 5.4 um and M8 at 5 um keep the runs along the partitions' M6
# pins and up M7 short. M8 is narrowed to 1.4 um to keep the 1 um
# spacing of wide M8 between pairs.
# A level's configuration may widen M8 and M9 for partitions that draw
# more, as the deep buffer's do.
set m8_width   [expr {[info exists ::env(GRID_M8_WIDTH)] ? $::env(GRID_M8_WIDTH) : 1.4}]
set m8_spacing [expr {[info exists ::env(GRID_M8_SPACING)] ? $::env(GRID_M8_SPACING) : 1.1}]
set m8_pitch   [expr {[info exists ::env(GRID_M8_PITCH)] ? $::env(GRID_M8_PITCH) : 5.0}]
set m9_width   [expr {[info exists ::env(GRID_M9_WIDTH)] ? $::env(GRID_M9_WIDTH) : 1.6}]
set m9_spacing [expr {[info exists ::env(GRID_M9_SPACING)] ? $::env(GRID_M9_SPACING) : 3.2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 4.0
if {[info exists ::env(GRID_M9_PER_PAD)] && $::env(GRID_M9_PER_PAD) == 2} {
    # Two straps of each net under every 16 um pad, spread across it,
    # halve both the M9 run to a bump and the M8 run to the nearest M9
    # strap of the net.
    set edge [expr {[info exists ::env(GRID_M9_EDGE)] ? $::env(GRID_M9_EDGE) : 7.0}]
    foreach {net offset} [list VSS [expr {12.5 - $edge}] VDD 10.1 VSS 14.9 VDD [expr {12.5 + $edge}]] {
        add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch 25.0 -offset $offset -nets $net
    }
} else {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch 25.0 -offset 9.3
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

# The partitions' supply pins are their M6 straps. M7 stands 2.7 um
# apart over them, since the drop analysis charges a partition's whole
# current on its pins at its centre column. The offset counts from the
# partition's corner and puts every other strap on a core strap.
set m7_pitch   [expr {[info exists ::env(GRID_PARTITION_M7_PITCH)] ? $::env(GRID_PARTITION_M7_PITCH) : 2.7}]
set m7_spacing [expr {[info exists ::env(GRID_PARTITION_M7_SPACING)] ? $::env(GRID_PARTITION_M7_SPACING) : 0.5}]
set m7_offset  3.484
if {[info exists ::env(GRID_PARTITION_M7_CENTRED)] && $::env(GRID_PARTITION_M7_CENTRED)} {
    # The drop analysis draws a partition's whole current from its pins at
    # the centre column. A VSS and VDD strap pair stands on either side of
    # that column, so that neither net runs far along the pins.
    set partition_width [ord::dbu_to_microns [[[lindex [instances_of fxr_recon] 0] getMaster] getWidth]]
    set m7_offset [expr {fmod($partition_width / 2 - (0.544 + $m7_spacing) / 2, $m7_pitch)}]
    set m7_offset [expr {round($m7_offset / 0.002) * 0.002}]
}
define_pdn_grid -name partition -macro -cells fxr_recon -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.114

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach supply {VDD VSS} {
    check_power_grid -net $supply -floorplanning
}
