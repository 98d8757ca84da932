# ----------------------------------------------------------------------
# fxr_top.ports.sdc    Top margins, crossings, drive, load and ports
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
# Crossings between ring_clk and clk
# ----------------------------------------------------------------------

# The ring stop is the only place where the clocks meet. Its request and
# acknowledge levels pass two-stage synchronizers, and the command and
# response fields are held while the level is high. Each direction is
# bounded to one clk period less margin, so the fields settle before the
# synchronized level can be seen; hold does not apply between
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Demapper
set_input_delay {*}$core -max 430 [get_ports dmp_*]
set_input_delay {*}$core -min 0   [get_ports dmp_*]

# Demux
set_output_delay {*}$core -max 530 [get_ports dmx_*]
set_output_delay {*}$core -min 0   [get_ports dmx_*]

# Register ring
set_input_delay  {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# Scan. The tester takes the demapper's and demux's budgets on the core
# chains and the ring's on the one ring_clk chain (bit 19).
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}

set_input_delay  {*}$core -max 430  [get_ports [concat scan_en $core_scan_in]]
set_input_delay  {*}$core -min 0    [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 530  [get_ports $core_scan_out]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$ring -max 4500 [get_ports {scan_in[19]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n assert the reset synchronizers asynchronously and
# are released through them, so no edge of either clock applies. The
# bound of one clk period keeps the assertion skew across the
# synchronizer flops small; hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
