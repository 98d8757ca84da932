# ----------------------------------------------------------------------
# fxr_top.func.sdc    Top constraints, functional mode
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk      -period 1066.67 [get_ports clk]
create_clock -name ring_clk -period 10000   [get_ports ring_clk]

# Scan is idle in functional mode. The layout flow removes this case to
# give the shift paths hold repair.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fxr_top.ports.sdc]
