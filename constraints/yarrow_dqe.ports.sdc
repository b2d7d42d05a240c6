# ==============================================================================
# yarrow_dqe.ports.sdc : top-level port budgets and reset bounds
# ==============================================================================
#
# Sourced by the mode files after the clocks and any case analysis, because
# the budgets count from the clock's mean arrival at the registers.

# ------------------------------------------------------------------------------
# Core-side ports: credits, register port, egress
# ------------------------------------------------------------------------------

# Flat timing of both levels names the register that the top's own run took.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
    set outside [list -clock core_clk -reference_pin [get_pins $::port_reference]]
} else {
    set outside [at_mean_arrival core_clk]
}

set credit_max   330
set register_max 375
set egress_max   470

set credit_inputs   [get_ports {crd_valid crd_queue* crd_page*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set egress_outputs  [get_ports {egr_valid egr_data* egr_queue* egr_start egr_end
                                egr_error}]

set_input_delay  {*}$outside -max $credit_max   $credit_inputs
set_input_delay  {*}$outside -min 0             $credit_inputs
set_output_delay {*}$outside -max $credit_max   [get_ports crd_ready]
set_output_delay {*}$outside -min 0             [get_ports crd_ready]

set_input_delay  {*}$outside -max $register_max $register_inputs
set_input_delay  {*}$outside -min 0             $register_inputs
set_output_delay {*}$outside -max $register_max [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0             [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$outside -max $egress_max   [get_ports egr_ready]
set_input_delay  {*}$outside -min 0             [get_ports egr_ready]
set_output_delay {*}$outside -max $egress_max   $egress_outputs
set_output_delay {*}$outside -min 0             $egress_outputs

# ------------------------------------------------------------------------------
# Return lanes: centre-aligned SDR, valid 300 ps either side of the edge
# ------------------------------------------------------------------------------

foreach n $channels {
    foreach lane {0 1} {
        set lane_inputs [get_ports ch${n}_rl${lane}_*]
        set_input_delay -clock ch${n}_rd_clk${lane} -max 950 $lane_inputs
        set_input_delay -clock ch${n}_rd_clk${lane} -min 300 $lane_inputs
    }
}

# ------------------------------------------------------------------------------
# Resets: asserted asynchronously, released through synchronizers
# ------------------------------------------------------------------------------

# The partition's timing view checks its reset pins against its clocks, so
# each reset also starts on its clock at no delay. The bound below then sets
# the check, and the reset synchronizers take the release. core_rst_n starts
# at the clock's source rather than at the registers' mean arrival, because
# the bound ignores clock latency but would still count that arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach n $channels {
    set_input_delay -clock ch${n}_phy_clk 0 [get_ports ch${n}_phy_rst_n]
}

# An asynchronous input keeps only a bound on its wire to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]

# A channel reset reaches that partition's phy and read domains, bounded by the
# shorter of their periods.
set_max_delay -ignore_clock_latency $rd_period -from [get_ports ch*_phy_rst_n]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports ch*_phy_rst_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 3 hold the top's own core_clk flops. Channel N has chains 4+5N
# to 8+5N: two of core_clk, then phy_clk, rd_clk0 and rd_clk1. The mode file
# sets scan_budget.
set chain_clocks {core_clk core_clk core_clk core_clk}
foreach n $channels {
    lappend chain_clocks core_clk core_clk ch${n}_phy_clk ch${n}_rd_clk0 ch${n}_rd_clk1
}

set chain 0
foreach clock $chain_clocks {
    if {$clock eq "core_clk"} {
        set chain_timing $outside
    } else {
        set chain_timing [list -clock $clock]
    }
    set_input_delay  {*}$chain_timing -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_timing -min 0            [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_timing -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_timing -min 0            [get_ports "scan_out\[$chain\]"]
    incr chain
}
