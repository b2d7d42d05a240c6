# ==============================================================================
# netsim_gate_enable_cut.sed : one clock gate without its test enable
# ==============================================================================

# Test enable of one lane-buffer clock gate tied low, so the gate passes no
# clock in shift and the entry's flops keep X.
/^ *ICG[^ ]* \\u_buffer0\.g_entry\[0\]\.u_entry_gate\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
