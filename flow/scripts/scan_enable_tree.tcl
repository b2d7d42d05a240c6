# ==============================================================================
# scan_enable_tree.tcl : scan enable buffer tree kept through repair
# ==============================================================================

# Case analysis holds scan_en in both modes, so timing repair sees its tree
# as untimed and strips buffers from it. The tree that placement built is
# kept as it stands.
set block [ord::get_db_block]

set tree_nets [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
set tree_buffers {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable]} {
            continue
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_nets [$output getNet]
                lappend tree_buffers $inst
            }
        }
    }
}

foreach inst $tree_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
    set_dont_touch [get_nets [$net getName]]
}
utl::info FLW 611 "Scan enable tree of [llength $tree_buffers] buffers kept through repair."
