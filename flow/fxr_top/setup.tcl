# ----------------------------------------------------------------------
# setup.tcl    Top views, design and constraints
# ----------------------------------------------------------------------

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)

# The partition stands as a block: the LEF of its placed layout and its
# slow-corner timing view.
set abstract $results/../fxr_recon/abstract
read_cells SS [list $abstract/fxr_recon.lef] [list $abstract/fxr_recon.SS.lib]

# A stage starts from the netlist or from the last stage's database.
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $results/synth.v
    link_design fxr_top
}

read_sdc constraints/fxr_top.func.sdc

# The flow times shift and capture together, so that shift paths get
# hold repair, and sign-off holds scan_en per mode.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_flow_dont_use
