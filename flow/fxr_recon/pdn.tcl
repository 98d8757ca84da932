# ----------------------------------------------------------------------
# pdn.tcl    Partition power grid, ending on M6 pins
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

# The M6 straps are the partition's supply pins, where the top's M7
# lands on them. The M5 straps stand 1.35 um apart: the stacked vias from
# the rails up to M5 are most of the drop, and at 5.4 um the static
# drop at sign-off was 0.9% of the supply, over twice the partition's
# share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The SRAM's supply pins are M4 rails across its width, crossed here by
# M5 straps that the core's M6 picks up, as close as in the core since
# each SRAM draws 2 mW.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach supply {VDD VSS} {
    check_power_grid -net $supply -floorplanning
}
