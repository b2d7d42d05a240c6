# ==============================================================================
# check_constraints.tcl : one mode's constraints on the synthesized netlist
# ==============================================================================

source [file join [file dirname [info script]] constraint_checks.tcl]

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

strict_queries
read_sdc $::env(CHECK_SDC)

require_clean_setup $::env(CHECK_REPORT) $::env(ASYNC_INPUTS)
utl::info FLW 552 "Constraints [file tail $::env(CHECK_SDC)]: no gaps."
