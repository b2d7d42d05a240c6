# ==============================================================================
# link_nets.tcl : partition links wired straight to the pins below
# ==============================================================================

# A port wired to one pin alone on a partition's bottom edge is kept from the
# placement's port buffering and repair. A buffer on the data alone would
# shift a link's window against its clock, so every link gets its buffer
# after detailed placement, clocks included.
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
