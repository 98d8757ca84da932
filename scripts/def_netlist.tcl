# ----------------------------------------------------------------------
# def_netlist.tcl    Netlist of a level's final layout
# ----------------------------------------------------------------------

source scripts/check_views.tcl

read_views SS $::env(BLOCK_LEFS)
read_def $::env(LAYOUT)
write_verilog $::env(NETLIST)
