# ----------------------------------------------------------------------
# fxr_recon.func.sdc    Partition constraints, functional mode
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk -period 1066.67 [get_ports clk]

# Scan is idle in functional mode. The layout flow removes this case to
# give the shift paths hold repair.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fxr_recon.ports.sdc]
