# ==============================================================================
# netsim_reset_cut.sed : req_ready register cut from its reset
# ==============================================================================

# Data input of the req_ready register left open, as if its reset term were
# cut, so it holds X after reset.
/^ *SDFH[^ ]* \\u_reset_ctrl\.ready\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D()/
