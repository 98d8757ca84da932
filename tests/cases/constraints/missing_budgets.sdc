# ----------------------------------------------------------------------
# missing_budgets.sdc    Partition clock with no port budgets
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF
create_clock -name clk -period 1066.67 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
