# ==============================================================================
# yarrow_dqe.clocks.sdc : top-level clocks, derates, drivers and loads
# ==============================================================================
#
# Sourced by yarrow_dqe.func.sdc and yarrow_dqe.scan.sdc, which set the
# periods below before they source it. Units are ps and fF.

set channels {0 1 2 3}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]

foreach n $channels {
    create_clock -name ch${n}_phy_clk -period $phy_period [get_ports ch${n}_phy_clk]
    create_clock -name ch${n}_rd_clk0 -period $rd_period  [get_ports ch${n}_rd_clk0]
    create_clock -name ch${n}_rd_clk1 -period $rd_period  [get_ports ch${n}_rd_clk1]

    # Forwarded command clock, phy_clk through the partition's forwarding gate
    create_generated_clock -name ch${n}_cmd_clk -source [get_ports ch${n}_phy_clk] \
        -divide_by 1 [get_ports ch${n}_cmd_clk]
}

set link_clocks [get_clocks {ch*_phy_clk ch*_rd_clk0 ch*_rd_clk1 ch*_cmd_clk}]

# The link clocks run from their pins straight into the partitions, which hold
# their trees, so they are propagated from the start. The forwarded clock then
# carries the partition's own clock path to its pin before the top's tree is
# built.
set_propagated_clock $link_clocks

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 40 $link_clocks
set_clock_uncertainty -hold  10 $link_clocks

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set clock_ports [get_ports {core_clk ch*_phy_clk ch*_rd_clk0 ch*_rd_clk1}]
set data_inputs [get_ports {crd_valid crd_queue* crd_page* egr_ready reg_req
                            reg_we reg_addr* reg_wdata* ch*_rl0_* ch*_rl1_*
                            scan_en scan_in* core_rst_n ch*_phy_rst_n}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 10 [all_outputs]
