# ==============================================================================
# clock_trees.tcl : clock wire estimate and the lane clock spines
# ==============================================================================

set block [ord::get_db_block]

# The platform's clock wire value is 51 ohm/um, where the M4 and M5 that clock
# nets take have about 20.
set_wire_rc -clock -layer M5

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_names {iterms} {
    return [lmap iterm $iterms {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

# ------------------------------------------------------------------------------
# Lane spines: pin, spine buffer, one driver a capture row
# ------------------------------------------------------------------------------

# The fence's rows above the capture rows are kept free for these buffers by
# lane_capture.tcl.
set spine_cell  $::env(LANE_SPINE_CELL)
set row_cell    $::env(LANE_ROW_CELL)

foreach pattern $::env(LANE_CAPTURE_CELLS) clock $::env(LANE_CAPTURE_CLOCKS) {
    set port      [$block findBTerm $clock]
    set fence     [lindex [[$block findRegion capture_$clock] getBoundaries] 0]
    set centre_x  [micron [[$port getBBox] xCenter]]
    set top_y     [micron [$fence yMax]]
    set row_pitch [micron [[[lindex [$block getRows] 0] getSite] getHeight]]

    # Capture flops by row
    set rows {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict lappend rows [[$inst getBBox] yMin] [$inst findITerm CLK]
        }
    }
    if {[dict size $rows] != $::env(LANE_CAPTURE_ROWS)} {
        utl::error FLW 601 "$clock capture flops stand in [dict size $rows] rows,\
            planned $::env(LANE_CAPTURE_ROWS)."
    }
    set capture_pins [concat {*}[dict values $rows]]

    # Spine buffer in the first free row over the fence centre, the row
    # drivers side by side in the second
    set spine [insert_buffer -buffer_cell $spine_cell -load_pins [pin_names $capture_pins] \
                   -location [list $centre_x [expr {$top_y + 0.5 * $row_pitch}]] \
                   -buffer_name ${clock}_spine -net_name ${clock}_spine]
    set spine_buffers [list $spine]

    set index 0
    foreach row_y [lsort -integer [dict keys $rows]] {
        set driver_x [expr {$centre_x + $index - 1.0}]
        lappend spine_buffers [insert_buffer -buffer_cell $row_cell \
            -load_pins [pin_names [dict get $rows $row_y]] \
            -location [list $driver_x [expr {$top_y + 1.5 * $row_pitch}]] \
            -buffer_name ${clock}_row$index -net_name ${clock}_row$index]
        incr index
    }

    # The tree builder keeps these and balances the rest of the lane clock,
    # the return FIFO's write side, against the spine's own delay.
    foreach buffer $spine_buffers {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    }
    utl::info FLW 602 [format "%s: spine at %.2f um, %d capture flops on %d row drivers." \
        $clock $centre_x [llength $capture_pins] $index]
}

