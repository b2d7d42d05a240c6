# ==============================================================================
# yarrow_dqe.scan.sdc : top level, scan shift mode
# ==============================================================================

set core_period 10000
set phy_period  10000
set rd_period   10000

# The tester's own pin timing and the wires to the partitions take the rest of
# the 10 ns shift cycle.
set scan_budget 2500

set constraints_dir [file dirname [file normalize [info script]]]

source [file join $constraints_dir yarrow_dqe.clocks.sdc]

# Scan shift mode: the tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir yarrow_dqe.ports.sdc]

# ------------------------------------------------------------------------------
# Command links
# ------------------------------------------------------------------------------

# No command leaves while the chains shift, so the links get the scan budget
# against their forwarded clock's next edge. Hold is checked on the launching
# edge, where data that changes up to 100 ps ahead of the clock at the pins
# still holds, as in functional mode. A minimum of -100 would ask the data to
# stay 100 ps after that edge, which a link launched with its clock can't.
foreach n $channels {
    set cmd_link [get_ports ch${n}_cmd_link*]
    set_output_delay -clock ch${n}_cmd_clk -max $scan_budget $cmd_link
    set_output_delay -clock ch${n}_cmd_clk -min 100          $cmd_link
}
