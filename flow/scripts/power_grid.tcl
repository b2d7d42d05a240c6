# ==============================================================================
# power_grid.tcl : rails, straps and supply pins by parameter
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# Straps on these layers are the block's supply pins; none at the top level
set pin_layers {}
if {[info exists ::env(PDN_PIN_LAYERS)]} {
    set pin_layers $::env(PDN_PIN_LAYERS)
}
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers

# Rails follow the cell rows, one pair every two rows
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] /
                      double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach layer $::env(PDN_RAIL_LAYERS) {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch [expr {2 * $row_height}] \
        -offset 0 -followpins
}

# Straps: layer, width, spacing, pitch and offset in um, five words each
foreach {layer width spacing pitch offset} $::env(PDN_STRAPS) {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

# Vias between pairs of layers
foreach {lower upper} $::env(PDN_CONNECTS) {
    add_pdn_connect -grid core -layers [list $lower $upper]
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Macro pins joined to the grid: master pattern, lower and upper layer
if {[info exists ::env(PDN_MACRO_GRIDS)]} {
    set grid_index 0
    foreach {pattern lower upper} $::env(PDN_MACRO_GRIDS) {
        set masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] && [string match $pattern [$master getName]]} {
                lappend masters [$master getName]
            }
        }
        if {[llength $masters] == 0} {
            utl::error FLW 531 "No macro matches $pattern for a macro grid."
        }
        define_pdn_grid -macro -cells [lsort -unique $masters] -name macro_$grid_index \
            -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
        add_pdn_connect -grid macro_$grid_index -layers [list $lower $upper]
        incr grid_index
    }
}
