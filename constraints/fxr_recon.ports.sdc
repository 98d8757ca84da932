# ----------------------------------------------------------------------
# fxr_recon.ports.sdc    Partition margins, drive, load and port budgets
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
#
# Budgets count from the mean clock arrival at the partition's registers.
# Each is the top's budget at its own port, or a top register's
# clock-to-output (65 ps), plus the top's wire and buffers to the pin of
# the farthest copy. Buffered wire costs about 1.1 ps/um at the slow
# corner with 5% derate, and the last column is what the first placement
# of the top measured (run record top_first_placement).
#
#   port        top side                       estimate               budget  measured
#   dmp_*       demapper, 16 um to the pin     430 + 30 buffer        470 in  461
#   out_*       deskew registers at the pins   wire and setup 30      400 out 30
#   reg_* in    ring stop, up to 250 um        65 + 275               400 in  337
#   reg_* out   ring stop response mux         275 + 60 + setup 30    450 out 408
#   rst_n       retiming flop near the pin     65 + 40                150 in  107
#   scan_* in   south ports, up to 250 um      430 + 275              800 in  739
#   scan_out    south ports, up to 250 um      530 + 275 + 30         850 out 835
#
# The output register of out_* leaves the top room for logic or a longer
# wire there. Minimum delays are 0, which keeps the whole hold check in
# the partition.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Demapper
set_input_delay {*}$outside -max 470 [get_ports dmp_*]
set_input_delay {*}$outside -min 0   [get_ports dmp_*]

# Deskew slice
set_output_delay {*}$outside -max 400 [get_ports out_*]
set_output_delay {*}$outside -min 0   [get_ports out_*]

# Register bus
set_input_delay  {*}$outside -max 400 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min 0   [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 450 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0   [get_ports {reg_ack reg_rdata*}]

# Reset
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max 800 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 850 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
