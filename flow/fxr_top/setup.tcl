# ----------------------------------------------------------------------
# setup.tcl    Top views, design and constraints
# ----------------------------------------------------------------------

source flow/lib.tcl

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS)

# The partition stands as a block: the LEF of its routed layout and its
# timing view at each corner read.
set abstract $::env(ABSTRACT)
if {![info exists corners]} {
    set corners SS
}
read_cells $corners [list $abstract/fxr_recon.lef] [list $abstract/fxr_recon.%s.lib]

# A stage starts from the netlist or from the last stage's database.
if {[info exists start_db]} {
    read_db $start_db
} else {
    read_verilog $results/synth.v
    link_design fxr_top
}

read_sdc constraints/fxr_top.func.sdc

free_scan_enable

source $platform/setRC.tcl
set_flow_dont_use
source $::env(LAYOUT_HOOKS)/repair_scope.tcl
