# ----------------------------------------------------------------------
# setup.tcl    Partition views, design and constraints
# ----------------------------------------------------------------------

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)

# Placement times the slow corner alone; later stages name their own.
if {![info exists corners]} {
    set corners SS
}
read_cells $corners

# A stage starts from the netlist or from the last stage's database.
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $results/synth.v
    link_design fxr_recon
}

read_sdc constraints/fxr_recon.func.sdc

free_scan_enable

source $platform/setRC.tcl
set_flow_dont_use
source $::env(LAYOUT_HOOKS)/power_aim.tcl
