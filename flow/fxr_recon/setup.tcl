# ----------------------------------------------------------------------
# setup.tcl    Partition views, design and constraints
# ----------------------------------------------------------------------

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)

read_cells SS

# A stage starts from the netlist or from the last stage's database.
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $results/synth.v
    link_design fxr_recon
}

read_sdc constraints/fxr_recon.func.sdc

# The flow times shift and capture together, so that shift paths get
# hold repair, and sign-off holds scan_en per mode.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_flow_dont_use
