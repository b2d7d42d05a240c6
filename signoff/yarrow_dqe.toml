# ==============================================================================
# yarrow_dqe.toml : top-level sign-off configuration
# ==============================================================================

include = "signoff/yarrow_dqe.limits.toml"
design  = "design.json"

[files]
synth = "build/yarrow_dqe/synth/yarrow_dqe.v"
def   = "build/yarrow_dqe/6_final.def"
gds   = "build/yarrow_dqe/results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/yarrow_dqe.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/yarrow_dqe.scan.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dqe_channel"
lef  = "build/dqe_channel/abstract/dqe_channel.lef"
gds  = "build/dqe_channel/results/6_final.gds"
lib  = { slow = "build/dqe_channel/abstract/dqe_channel_slow.lib", typical = "build/dqe_channel/abstract/dqe_channel_typical.lib", fast = "build/dqe_channel/abstract/dqe_channel_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Port budgets of the project's own
# ------------------------------------------------------------------------------

# Clock ports first: the first entry that names a port binds
[[timing.port]]
name   = ["core_clk", "ch*_phy_clk", "ch*_rd_clk0", "ch*_rd_clk1"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Resets start on their clocks with no delay
[[timing.port]]
name     = ["core_rst_n", "ch*_phy_rst_n"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["scan_*"]
modes     = ["scan"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The functional ports keep their budgets in the scan mode
[[timing.port]]
name      = ["crd_*"]
modes     = ["scan"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["reg_*"]
modes     = ["scan"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["egr_*"]
modes     = ["scan"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = ["ch*_rl0_*", "ch*_rl1_*"]
modes    = ["scan"]
input_ns = [0.30, 0.95]

[[timing.port]]
name      = ["ch*_cmd_link*"]
modes     = ["scan"]
output_ns = [0.10, 2.5]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Only OFFSET[q] is written with data, in its bits 2:0
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]",
          "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]",
          "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
          "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
          "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
          "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
          "reg_wdata[31]"]
reason = "the register map writes no field above bit 2, and writes to unused bits are ignored"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "asserted asynchronously, released through the top's dqe_reset_sync"

# The partition's own run judges the synchronizers behind these pins.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ch*_phy_rst_n"]
to     = ["u_channel*.core_rst_n", "u_channel*.phy_rst_n"]
modes  = ["func"]
reason = "each partition asserts the reset asynchronously and releases it through a dqe_reset_sync in every domain that it reaches"

# Each partition closes req_ready as core_rst_n falls, so the pin reaches
# the scheduler's request registers through the partition.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_stripe_sched.req_valid*"]
modes  = ["func"]
reason = "the top's synchronized core reset clears these registers at the first edge after the fall, or the edge after that where the fall meets the edge, and the partitions' req_ready stays closed until their drain ends, so no request is taken from a value caught as the reset falls"
