# ==============================================================================
# pre_global_route.tcl : constraints and scan enable tree before repair
# ==============================================================================

source [file join [file dirname [info script]] read_constraints.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Routing reserve of every layer. The entry clock gates' branches and the
# lane buffers' select wires meet over the buffers on M2 and M4, where the
# platform's reserve of a quarter of the tracks left one edge a track short.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_LAYER_ADJUSTMENT)
