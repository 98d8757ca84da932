# ----------------------------------------------------------------------
# unmatched_port.sdc    Partition constraints with a port that is absent
# ----------------------------------------------------------------------

source constraints/fxr_recon.func.sdc

# A budget on a port that the partition does not have
set_output_delay -clock clk -max 400 [get_ports out_valid]
