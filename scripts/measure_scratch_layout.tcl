# ==============================================================================
# measure_scratch_layout.tcl : stock clock tree and global route of a placement
# ==============================================================================

# A stand-in for a routed level while the real one does not exist, so that
# the measurement scripts can be tried. Nothing here is tuned.

foreach lib $::env(SCRATCH_LIBS) {
    read_liberty $lib
}
read_db  $::env(SCRATCH_PLACED_DB)
read_sdc $::env(SCRATCH_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(SCRATCH_DONT_USE)

# Clock tree and legal cells
clock_tree_synthesis
set_propagated_clock [all_clocks]
detailed_placement

# Global route and its wire estimate
set_routing_layers -signal $::env(SCRATCH_LAYERS) -clock M4-M5
global_route
estimate_parasitics -global_routing -spef_file $::env(SCRATCH_SPEF)

write_db      $::env(SCRATCH_DB)
write_def     $::env(SCRATCH_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCRATCH_NETLIST)
