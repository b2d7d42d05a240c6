include = "signoff/dqe_channel.limits.toml"
design = "designs/dqe_channel.json"

[files]
synth = "build/dqe_channel/synth/dqe_channel.v"
def = "build/dqe_channel/6_final.def"
gds = "build/dqe_channel/results/6_final.gds"

# The top's SRAMs, which the partition's bench runs around it
[[macro]]
name = "fakeram_256x64"

# The lone partition, whose write requests the top's bench cannot see
[[extra_bench]]
top       = "dqe_channel_request_tb"
files     = ["tb/tb_bench_pkg.sv", "tb/dqe_channel_request_tb.sv"]
plusargs  = ["+seed=1"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/dqe_channel.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dqe_channel.scan.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties the scan outputs low"

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = ["req_*", "ret0_grant_*", "ret1_grant_*"]
input_ns = [0.0, 0.54]

[[timing.port]]
name      = ["req_ready", "ret0_req_*", "ret1_req_*", "ret0_wr_*", "ret1_wr_*", "stat_*"]
output_ns = [0.0, 0.74]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["scan"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["scan"]
output_ns = [0.0, 2.5]

[[timing.port]]
name     = ["rl0_*", "rl1_*"]
modes    = ["scan"]
input_ns = [0.30, 0.95]

[[timing.port]]
name      = ["cmd_link*"]
modes     = ["scan"]
output_ns = [0.0, 2.5]

[[crossing]]
scheme = "synchroniser"
from   = ["u_queue*.wr_gray*", "u_queue*.rd_gray*", "u_return*.wr_gray*", "u_return*.rd_gray*",
          "u_queue*.u_wr_handshake.state*", "u_queue*.u_rd_handshake.state*",
          "u_return*.u_wr_handshake.state*", "u_return*.u_rd_handshake.state*",
          "u_cmd_issue.issued_gray*", "u_capture*.credit_gray*", "u_capture*.capture_refresh_busy*",
          "u_capture*.discard*", "u_reset_ctrl.core_go*", "u_capture*.rd_ready",
          "u_reset_ctrl.u_core_reset.*stage3*"]
reason = "Gray-coded pointers and counts, handshake states and one-bit flags, each into a two-flop dqe_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_queue*.g_entry[*].stored*", "u_return*.storage*"]
reason = "FIFO words, read only from entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_core_reset.*stage3*", "u_reset_ctrl.u_phy_reset.*stage3*",
          "u_reset_ctrl.u_rd_reset0.*stage3*", "u_reset_ctrl.u_rd_reset1.*stage3*"]
to     = ["*u_both_reset.stage*"]
modes  = ["func"]
stages = 3
reason = "each domain's registered reset, with the far domain's, asserts a handshake hold asynchronously; the hold's own dqe_reset_sync releases it, and the hold's logic takes its registered third stage"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rst_n"]
to     = ["u_reset_ctrl.u_core_reset.*", "u_reset_ctrl.u_phy_reset.*",
          "u_reset_ctrl.u_rd_reset0.*", "u_reset_ctrl.u_rd_reset1.*"]
modes  = ["func"]
stages = 3
reason = "asserted asynchronously and released through dqe_reset_sync in each domain, whose registered third stage alone resets the domain's logic"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy_rst_n"]
to     = ["u_reset_ctrl.u_core_gate.*", "u_reset_ctrl.u_command_reset.*"]
modes  = ["func"]
reason = "asserted asynchronously and released through dqe_reset_sync, to close req_ready and stop command issue from the fall. The issued counts that the read sides synchronize are reset at both ends by the same channel reset"
