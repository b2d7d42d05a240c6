# ==============================================================================
# read_constraints.tcl : constraints again, against the built tree
# ==============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
