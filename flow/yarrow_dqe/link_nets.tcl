# ==============================================================================
# link_nets.tcl : partition links wired straight to the pins below
# ==============================================================================

# A port wired to one pin alone on a partition's bottom edge gets no buffer or
# repair at the top. The partition's own port cells drive and take it across
# the 2 um to the die's edge, and a top buffer on the data alone would shift a
# link's window against its clock.
set block [ord::get_db_block]

set straight 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 1 || [llength $iterms] != 1} {
        continue
    }
    set mterm [[lindex $iterms 0] getMTerm]
    if {[[$mterm getMaster] getName] ne "dqe_channel" || [[$mterm getBBox] yMin] != 0} {
        continue
    }
    $net setDoNotTouch 1
    incr straight
}

utl::info FLW 721 "Kept $straight partition links straight to their pins."
