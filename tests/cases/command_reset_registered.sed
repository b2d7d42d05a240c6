# ==============================================================================
# command_reset_registered.sed : command issue on the registered reset stage
# ==============================================================================
s/dqe_reset_sync u_command_reset (/dqe_reset_sync #(.REGISTERED_OUTPUT(1'b1)) u_command_reset (/
