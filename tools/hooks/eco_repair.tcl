# ECO REPAIR
# The place-and-route tool's repair also moves cells along late paths and
# rebuilds cones of logic; on the ECO's routed start neither may happen.
lappend held_moves -skip_cell_moves -skip_placing_again -skip_remap
