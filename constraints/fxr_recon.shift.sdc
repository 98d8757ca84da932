# ----------------------------------------------------------------------
# fxr_recon.shift.sdc    Partition constraints, scan shift mode
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds every scan flop on its scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fxr_recon.ports.sdc]
