# ==============================================================================
# check_placed.tcl : placement, macros, supplies and constraints after placement
# ==============================================================================

source [file join [file dirname [info script]] constraint_checks.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

set faults [check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_placement_faults.rpt]
if {$faults ne "" && $faults != 0} {
    utl::error FLW 571 "Placement has $faults faults."
}

# Macros inside the core, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {![$macro isFixed]} {
        utl::error FLW 572 "Macro $name is not fixed."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 573 "Macro $name lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 574 "Macro $name is off the manufacturing grid."
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 575 "Macros $name and [$other getName] overlap."
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    utl::error FLW 576 "$open_pins supply pins of cells are on no net."
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# ------------------------------------------------------------------------------
# Constraints on the stitched netlist
# ------------------------------------------------------------------------------

require_clean_setup $::env(REPORTS_DIR)/3_check_setup.rpt $::env(ASYNC_INPUTS)
utl::info FLW 577 "Placement, macros, supplies and constraints hold."
