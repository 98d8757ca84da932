# ----------------------------------------------------------------------
# hold_repair.tcl    Hold repair of the ends that miss the margin
# ----------------------------------------------------------------------

# The caller sets hold_margin (ps). By default the repair also pads ends
# that already meet the margin: at the top it inserted 3,011 cells for
# 919 failing ends, and 2,000 of them while the worst end did not move.
# Only the failing ends are padded here, to the same margin.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -hold_missed_only
