# ==============================================================================
# yarrow_dqe.limits.toml : top-level sign-off limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Size setting of the size check, twice the estimate of 18,000 instances of
# the top's own, because synthesis settings alone move the count by half
cells = 36000

[limits]
# 2% static drop per rail, shared with the partition (0.8%)
ir_drop_pct = 1.2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*phy_clk", "*rd_clk*", "*cmd_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*phy_clk", "*rd_clk*", "*cmd_clk"]
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.040]

# ------------------------------------------------------------------------------
# Core-side interfaces
# ------------------------------------------------------------------------------

# Credits: the queue manager abuts the block
[[timing.port]]
name      = ["crd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Egress: the egress block is far away
[[timing.port]]
name      = ["egr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# ------------------------------------------------------------------------------
# Channel links
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["ch*_rl0_*", "ch*_rl1_*"]
modes    = ["func"]
input_ns = [0.30, 0.95]
against  = "pin"

[[timing.port]]
name      = ["ch*_cmd_link*"]
modes     = ["func"]
output_ns = [0.10, -0.10]
against   = "pin"

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Core cycles per page over the sustained workload: one page per 32 cycles
[[goal]]
figure = "bench_page_cycles"
max    = 32.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Bounding box of the L, 496.368 x 233.28 um (115,795 um2) at the RTL freeze
# around four partitions at 58% starting utilization. Partitions 3.6% wider
# (see dqe_channel.limits.toml) widen the row by 4 x 4.3 um, which adds about
# 4,000 um2 at the same height
[[goal]]
figure = "die_area_um2"
max    = 120000.0
