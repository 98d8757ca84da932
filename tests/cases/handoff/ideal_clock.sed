# The clock left ideal, as if the tree were not built
/^set_propagated_clock/d
