# ==============================================================================
# timing_view.tcl : LEF and one corner's Liberty view of the partition
# ==============================================================================

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# The top's own cells drive the ports, so the view is written without the
# constraints' driving cells, which would count into every arc.
set ::timing_view 1
set routed [expr {$::env(VIEW_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# The model carries the tree's latency, the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
