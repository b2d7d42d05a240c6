# ==============================================================================
# yarrow_dqe.func.sdc : top level, functional mode
# ==============================================================================

set core_period 941
set phy_period  1250
set rd_period   1250
set scan_budget 250

set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir yarrow_dqe.clocks.sdc]
source [file join $constraints_dir yarrow_dqe.ports.sdc]

# ------------------------------------------------------------------------------
# Command links: edge-aligned with cmd_clk, within 100 ps at the pins
# ------------------------------------------------------------------------------

foreach n $channels {
    set cmd_link [get_ports ch${n}_cmd_link*]
    set_output_delay -clock ch${n}_cmd_clk -max -100 $cmd_link
    set_output_delay -clock ch${n}_cmd_clk -min  100 $cmd_link
}

# Data and the forwarded clock leave on the same phy_clk edge, so setup and
# hold are both checked against that edge at the pins. The controller takes
# each command on the edge that launched it; the bench's controller model
# samples the link half a cycle after that edge and checks every field.
set_multicycle_path 0 -setup -to [get_ports ch*_cmd_link*]
# Hold is checked on the same edge as setup, one edge earlier than the default.
set_multicycle_path -1 -hold -to [get_ports ch*_cmd_link*]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en is left free so that the layout repairs hold on the shift paths. It
# is timed as a core_clk input because it also drives the clock gates' test
# enables, whose checks no bound from an unclocked port constrains.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0            [get_ports scan_en]
