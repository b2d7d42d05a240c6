# ==============================================================================
# pdn.tcl : top-level power grid
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid, M6 and M7 over everything
# ------------------------------------------------------------------------------

# The M7 straps are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7

set row_height 0.27
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 stand 34 nm apart, under the
# 45 nm that the DRC deck asks of V6.
set v6_cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ------------------------------------------------------------------------------
# SRAMs: M5 straps over their M4 rails, joined to the M6 straps
# ------------------------------------------------------------------------------

# The straps span the rails alone, so that they keep clear of the signal pins
# on the edge toward the bank channel.
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE \
    -grid_over_pg_pins -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ------------------------------------------------------------------------------
# Partitions: their M5 supply pins joined from the M6 straps
# ------------------------------------------------------------------------------

define_pdn_grid -macro -cells dqe_channel -name partition -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M5 M6}
