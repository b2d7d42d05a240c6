# ==============================================================================
# check_grid.tcl : supply nets whole after the power grid
# ==============================================================================

set block [ord::get_db_block]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        utl::error FLW 541 "Supply net $net_name is missing."
    }
    check_power_grid -net $net_name -floorplanning
}

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    utl::error FLW 542 "$open_pins supply pins of cells are on no net."
}
