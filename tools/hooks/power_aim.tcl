# ----------------------------------------------------------------------
# power_aim.tcl    Placement and repair priced for power
# ----------------------------------------------------------------------

# Placement and repair price switching power from random input activity,
# and placement draws each clock's registers together so that the tree
# wires stay short. In the partition this took 0.16 mW (2.8%) off the
# standard cells at the same slack. At the top it gained nothing and
# moved the port registers' mean clock arrival, so the top leaves it out.
set_opt_config -area_per_power 1
set_signoff_parts -clock_power 1
set_power_test -vectorless
