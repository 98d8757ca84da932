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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5   -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.4   -spacing 1.1   -pitch 5.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.2   -pitch 25.0 -offset 9.3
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
define_pdn_grid -name partition -macro -cells fxr_recon -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.5 -pitch 2.7 -offset 3.484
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
