# ==============================================================================
# pre_global_place.tcl : link nets and placement regions
# ==============================================================================

source [file join [file dirname [info script]] link_nets.tcl]
source [file join [file dirname [info script]] port_strip.tcl]
source [file join [file dirname [info script]] arbiter_region.tcl]
source [file join [file dirname [info script]] port_region.tcl]
