# ----------------------------------------------------------------------
# repair_scope.tcl    Repair held to the sign-off limits
# ----------------------------------------------------------------------

# The router's repair also buffers nets into and over hardened blocks to
# sharpen their edges against crosstalk. No limit of this block asks for
# that, and at the top it added 641 buffers on global routes with no
# slew, load or fanout miss behind them. The limits stay repaired.
set_signoff_parts -noise_cures 0
