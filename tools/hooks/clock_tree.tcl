# ----------------------------------------------------------------------
# clock_tree.tcl    Tree build under the flow's skew and slew bounds
# ----------------------------------------------------------------------

# The caller sets clock_buffers, clock_root, clock_skew and clock_slew
# (ps). The skew bound keeps the builder from spending skew on timing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
    -max_skew $clock_skew -max_slew $clock_slew -apply_ndr none
