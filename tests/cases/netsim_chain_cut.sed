# ==============================================================================
# netsim_chain_cut.sed : one chain link broken in a partition netlist
# ==============================================================================

# Scan input of the register behind req_ready tied low. The chain through it stops
# one flop earlier and the flops behind it are on no chain.
/^ *SDFH[^ ]* \\u_reset_ctrl\.ready\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
