# ==============================================================================
# dqe_channel.limits.toml : channel partition sign-off limits
# ==============================================================================

kind = "block"
kit  = "asap7"

# Size setting of the size check, twice the estimate of 23,000 instances,
# because synthesis settings alone move the count by half
cells = 46000

[limits]
# 2% static drop per rail, shared with the top (1.2%)
ir_drop_pct = 0.8

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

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
# Channel links
# ------------------------------------------------------------------------------

# Return lanes: valid 300 ps either side of each rising rd_clk edge at the pins
[[timing.port]]
name     = ["rl0_*", "rl1_*"]
modes    = ["func"]
input_ns = [0.30, 0.95]
against  = "pin"

# Command link: edge-aligned, within 100 ps of the cmd_clk edge at the pins
[[timing.port]]
name      = ["cmd_link*"]
modes     = ["func"]
output_ns = [0.10, -0.10]
against   = "pin"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 119.988 x 83.16 um (9,978 um2) at the RTL freeze, at 58% starting
# utilization. The repair of the refresh-phase rate may deepen the request
# queues up to the planned 16 entries, which synthesis gave 3.6% more cells
# than depth 8, so the outline may grow by as much at the same utilization
[[goal]]
figure = "die_area_um2"
max    = 10400.0
