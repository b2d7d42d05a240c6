# ==============================================================================
# dqe_channel.func.sdc : channel partition, functional mode
# ==============================================================================

set core_period 941
set phy_period  1250
set rd_period   1250

# Functional mode holds scan_en low, so the scan enable tree is not timed
# here. The scan inputs of the flops keep their setup and hold checks, so the
# shift paths still get hold repair.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] dqe_channel.common.sdc]

# ------------------------------------------------------------------------------
# Return lanes: centre-aligned SDR, valid 300 ps either side of the edge
# ------------------------------------------------------------------------------

# A bit may change from 300 ps after one rd_clk edge at the pins until 300 ps
# before the next, so the delays count from the clock at its own pin.
set_input_delay -clock rd_clk0 -max 950 [get_ports rl0_*]
set_input_delay -clock rd_clk0 -min 300 [get_ports rl0_*]
set_input_delay -clock rd_clk1 -max 950 [get_ports rl1_*]
set_input_delay -clock rd_clk1 -min 300 [get_ports rl1_*]

# ------------------------------------------------------------------------------
# Command link: edge-aligned with cmd_clk, within 100 ps at the pins
# ------------------------------------------------------------------------------

set cmd_link [get_ports cmd_link*]

set_output_delay -clock cmd_clk -max -100 $cmd_link
set_output_delay -clock cmd_clk -min  100 $cmd_link

# Data and the forwarded clock leave on the same phy_clk edge, so setup and
# hold are both checked against that edge at the pins. The controller takes
# each command on the edge that launched it; the bench's controller model
# samples the link half a cycle after that edge and checks every field.
set_multicycle_path 0 -setup -to $cmd_link
# Hold is checked on the same edge as setup, one edge earlier than the default.
set_multicycle_path -1 -hold -to $cmd_link

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 and 1 hold core_clk flops, 2 phy_clk, 3 rd_clk0 and 4 rd_clk1.
set scan_budget 250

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
