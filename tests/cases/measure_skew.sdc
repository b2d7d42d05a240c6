# ==============================================================================
# measure_skew.sdc : clocks and port timing of the lagging-partition case
# ==============================================================================

create_clock -name core_clk    -period 941  [get_ports core_clk]
create_clock -name ch0_phy_clk -period 1250 [get_ports ch0_phy_clk]
create_clock -name ch0_rd_clk0 -period 1250 [get_ports ch0_rd_clk0]
create_generated_clock -name ch0_cmd_clk -source [get_ports ch0_phy_clk] -divide_by 1 \
    [get_ports ch0_cmd_clk]

set_input_delay  -clock core_clk 100 [get_ports crd_valid]
set_output_delay -clock core_clk 100 [get_ports egr_valid]

set_input_delay -clock ch0_rd_clk0 -max 950 [get_ports ch0_rl0_data]
set_input_delay -clock ch0_rd_clk0 -min 300 [get_ports ch0_rl0_data]

set_output_delay -clock ch0_cmd_clk -max -100 [get_ports ch0_cmd_link]
set_output_delay -clock ch0_cmd_clk -min  100 [get_ports ch0_cmd_link]
# Same-edge check of the forwarded link, as in the design's constraints
set_multicycle_path 0 -setup -to [get_ports ch0_cmd_link]
# Hold on the same edge as setup
set_multicycle_path -1 -hold -to [get_ports ch0_cmd_link]
