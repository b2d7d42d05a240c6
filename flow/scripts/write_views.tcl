# ==============================================================================
# write_views.tcl : DEF and netlist of a saved stage
# ==============================================================================

read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)

# Taps and fill carry no logic, so the equivalence check leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)
