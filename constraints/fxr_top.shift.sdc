# ----------------------------------------------------------------------
# fxr_top.shift.sdc    Top constraints, scan shift mode
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift mode holds every scan flop on its scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fxr_top.ports.sdc]
