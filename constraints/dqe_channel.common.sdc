# ==============================================================================
# dqe_channel.common.sdc : channel partition clocks and port budgets
# ==============================================================================

# The mode files set the periods, and any case analysis, before they source
# this file. Units are ps and fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name phy_clk  -period $phy_period  [get_ports phy_clk]
create_clock -name rd_clk0  -period $rd_period   [get_ports rd_clk0]
create_clock -name rd_clk1  -period $rd_period   [get_ports rd_clk1]

# Forwarded command clock, taken from phy_clk through the forwarding gate
create_generated_clock -name cmd_clk -source [get_ports phy_clk] -divide_by 1 \
    [get_ports cmd_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks {phy_clk rd_clk0 rd_clk1 cmd_clk}]
set_clock_uncertainty -hold  10 [get_clocks {phy_clk rd_clk0 rd_clk1 cmd_clk}]

# On-chip variation, 5 %
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set clock_ports [get_ports {core_clk phy_clk rd_clk0 rd_clk1}]
set data_inputs [get_ports {rl0_* rl1_* req_valid req_slot* req_queue* req_page*
                            req_frag* ret0_grant_* ret1_grant_* scan_en scan_in*
                            core_rst_n phy_rst_n}]

# A timing view for the top is written without them (timing_view set), since
# the top's own cells then drive the pins and every arc would count them twice.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}

# The top's wire to its first buffer and that buffer's pin
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Core-side ports: requests, return words, grants, status
# ------------------------------------------------------------------------------

# Budgets count from the mean arrival of core_clk at the registers. The top's
# request and grant registers reach the farthest partition over about 490 um,
# so inputs arrive 540 ps into the cycle. Every output comes from a register
# near the top edge and leaves 740 ps for the crossbar path into the banks.
source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival core_clk]
set outside_phy [at_mean_arrival phy_clk]
set outside_rd0 [at_mean_arrival rd_clk0]
set outside_rd1 [at_mean_arrival rd_clk1]

set core_input_max  540
set core_output_max 740

set core_inputs  [get_ports {req_valid req_slot* req_queue* req_page* req_frag*
                             ret0_grant_* ret1_grant_*}]
set core_outputs [get_ports {req_ready ret0_req_* ret1_req_* ret0_wr_* ret1_wr_*
                             stat_*}]

set_input_delay  {*}$outside -max $core_input_max  $core_inputs
set_input_delay  {*}$outside -min 0                $core_inputs
set_output_delay {*}$outside -max $core_output_max $core_outputs
set_output_delay {*}$outside -min 0                $core_outputs

# ------------------------------------------------------------------------------
# Resets: asserted asynchronously, released through synchronizers
# ------------------------------------------------------------------------------

# The reset synchronizers take the release, so only a bound on the wire to
# them is kept.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# The channel reset reaches the phy and both read domains, bounded by the
# shortest of their periods.
set_max_delay -ignore_clock_latency $rd_period -from [get_ports phy_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports phy_rst_n]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Every crossing goes through a synchronizer, a Gray-coded pointer or a FIFO
# word that a synchronized pointer qualifies. Each path is bounded by the
# shorter period of its two clocks, so that a pointer's bits arrive within one
# cycle of each other, and carries no hold check, since the clocks have no
# phase relation.

# Request queue words, write pointer and state, core activity
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks phy_clk]
# Request queue read pointer and state
set_max_delay -ignore_clock_latency $core_period -from [get_clocks phy_clk] -to [get_clocks core_clk]
# Return FIFO words, write pointer and state, discard flag of lane 0
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rd_clk0] -to [get_clocks core_clk]
# Return FIFO words, write pointer and state, discard flag of lane 1
set_max_delay -ignore_clock_latency $core_period -from [get_clocks rd_clk1] -to [get_clocks core_clk]
# Return FIFO read pointer and state, drain start of lane 0
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rd_clk0]
# Return FIFO read pointer and state, drain start of lane 1
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks rd_clk1]
# Credit count, refresh-busy and read-side ready of lane 0
set_max_delay -ignore_clock_latency $rd_period -from [get_clocks rd_clk0] -to [get_clocks phy_clk]
# Credit count, refresh-busy and read-side ready of lane 1
set_max_delay -ignore_clock_latency $rd_period -from [get_clocks rd_clk1] -to [get_clocks phy_clk]
# Issued command count of lane 0
set_max_delay -ignore_clock_latency $rd_period -from [get_clocks phy_clk] -to [get_clocks rd_clk0]
# Issued command count of lane 1
set_max_delay -ignore_clock_latency $rd_period -from [get_clocks phy_clk] -to [get_clocks rd_clk1]

# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {phy_clk rd_clk0 rd_clk1}]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks {core_clk rd_clk0 rd_clk1}]
# No hold check between unrelated clocks.
set_false_path -hold -from [get_clocks {rd_clk0 rd_clk1}] -to [get_clocks {core_clk phy_clk}]
