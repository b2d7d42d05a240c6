# ==============================================================================
# place_repair.tcl : setup repair of the placed top, then its checks
# ==============================================================================

# The crossbar's arbiter takes most of a cycle from the partitions' request
# registers to its grant registers, so setup is repaired on the placed design
# before the clock tree, and the cells are legalized again.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_worst_slack -max

source [file join [file dirname [info script]] .. scripts check_placed.tcl]
