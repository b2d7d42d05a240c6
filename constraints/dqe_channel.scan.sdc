# ==============================================================================
# dqe_channel.scan.sdc : channel partition, scan shift mode
# ==============================================================================

set core_period 10000
set phy_period  10000
set rd_period   10000

# Scan shift mode: the tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] dqe_channel.common.sdc]

# ------------------------------------------------------------------------------
# Links during shift
# ------------------------------------------------------------------------------

# The links carry no data during shift, but stay constrained: the lanes keep
# their functional window, counted from the mean arrival of their clocks.
set_input_delay  {*}$outside_rd0 -max 950 [get_ports rl0_*]
set_input_delay  {*}$outside_rd0 -min 300 [get_ports rl0_*]
set_input_delay  {*}$outside_rd1 -max 950 [get_ports rl1_*]
set_input_delay  {*}$outside_rd1 -min 300 [get_ports rl1_*]

set_output_delay {*}$outside_phy -max 2500 [get_ports cmd_link*]
set_output_delay {*}$outside_phy -min 0    [get_ports cmd_link*]

# ------------------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------------------

# Chains 0 and 1 hold core_clk flops, 2 phy_clk, 3 rd_clk0 and 4 rd_clk1. The
# tester's own pin timing and the wires across the top take the rest of the
# 10 ns shift cycle.
set scan_budget 2500

set_input_delay  {*}$outside     -max $scan_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$outside     -min 0            [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside     -max $scan_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$outside     -min 0            [get_ports {scan_out[0] scan_out[1]}]

set_input_delay  {*}$outside_phy -max $scan_budget [get_ports {scan_in[2]}]
set_input_delay  {*}$outside_phy -min 0            [get_ports {scan_in[2]}]
set_output_delay {*}$outside_phy -max $scan_budget [get_ports {scan_out[2]}]
set_output_delay {*}$outside_phy -min 0            [get_ports {scan_out[2]}]

set_input_delay  {*}$outside_rd0 -max $scan_budget [get_ports {scan_in[3]}]
set_input_delay  {*}$outside_rd0 -min 0            [get_ports {scan_in[3]}]
set_output_delay {*}$outside_rd0 -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$outside_rd0 -min 0            [get_ports {scan_out[3]}]

set_input_delay  {*}$outside_rd1 -max $scan_budget [get_ports {scan_in[4]}]
set_input_delay  {*}$outside_rd1 -min 0            [get_ports {scan_in[4]}]
set_output_delay {*}$outside_rd1 -max $scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$outside_rd1 -min 0            [get_ports {scan_out[4]}]
