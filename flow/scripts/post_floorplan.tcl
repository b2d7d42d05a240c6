# ==============================================================================
# post_floorplan.tcl : scan flops, output registers by the top edge
# ==============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
