# ==============================================================================
# lane_capture.tcl : capture flops in fenced rows under their lane pins
# ==============================================================================

# After the taps this lays out the columns and fences them, leaving the flops
# movable, because the placer's timed mode fails on a fence that holds only
# fixed cells. After global placement it lays the same columns out again and
# fixes them, and before detailed placement it runs once more: repair puts
# its new buffers into the fence's group, where they find no room, so they
# are taken out of it.

source [file join [file dirname [info script]] clock_trace.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rows from the bottom of the core, by their origin
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
}
set rows [lsort -integer -index 0 $rows]

set row_count $::env(LANE_CAPTURE_ROWS)
set fenced [expr {[$block findRegion capture_[lindex $::env(LANE_CAPTURE_CLOCKS) 0]] ne "NULL"}]
set status [expr {$fenced ? "FIRM" : "PLACED"}]

foreach pattern $::env(LANE_CAPTURE_CELLS) clock $::env(LANE_CAPTURE_CLOCKS) {

    # --------------------------------------------------------------------------
    # Capture flops and the pins that feed them
    # --------------------------------------------------------------------------

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        utl::error FLW 521 "No capture flop matches $pattern."
    }

    set by_pin {}
    foreach flop $flops {
        if {[clock_port_of $flop] ne $clock} {
            utl::error FLW 522 "[$flop getName] is not clocked by $clock."
        }
        set port [port_behind [$flop findITerm D]]
        set pin_x ""
        if {$port ne ""} {
            set pin_x [[[$block findBTerm $port] getBBox] xCenter]
        }
        if {$pin_x eq ""} {
            utl::error FLW 523 "[$flop getName] is not fed straight from a lane pin."
        }
        lappend by_pin [list $pin_x $flop]
    }
    set by_pin [lsort -integer -index 0 $by_pin]

    # --------------------------------------------------------------------------
    # Columns of flops, each centred on its pins
    # --------------------------------------------------------------------------

    # Fixed cells other than these flops in the capture rows (taps), as
    # {left right} per row
    set own {}
    foreach flop $flops {
        dict set own $flop 1
    }
    set row_cells {}
    for {set index 0} {$index < $row_count} {incr index} {
        lassign [lindex $rows $index] row_y row
        set taken {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$inst isFixed] && [$box yMin] == $row_y && ![dict exists $own $inst]} {
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
        dict set row_cells $index $taken
    }

    set left_edge  [$core xMax]
    set right_edge [$core xMin]
    set placed_flops {}

    for {set start 0} {$start < [llength $by_pin]} {incr start $row_count} {
        set column [lrange $by_pin $start [expr {$start + $row_count - 1}]]
        set centre 0
        foreach entry $column {
            incr centre [lindex $entry 0]
        }
        set centre [expr {$centre / [llength $column]}]

        set row_index 0
        foreach entry $column {
            set flop  [lindex $entry 1]
            set width [[$flop getMaster] getWidth]
            lassign [lindex $rows $row_index] row_y row

            # Nearest free sites to the right of the ideal place
            set x [expr {$centre - $width / 2}]
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
            set moved 1
            while {$moved} {
                set moved 0
                foreach span [dict get $row_cells $row_index] {
                    lassign $span taken_left taken_right
                    if {$x < $taken_right && $x + $width > $taken_left} {
                        set x $taken_right
                        set moved 1
                    }
                }
            }

            if {$x + $width > [$core xMax]} {
                utl::error FLW 526 "No room in the row for [$flop getName]."
            }

            $flop setPlacementStatus PLACED
            $flop setOrient [$row getOrient]
            $flop setLocation $x $row_y
            $flop setPlacementStatus $status
            dict lappend row_cells $row_index [list $x [expr {$x + $width}]]
            lappend placed_flops $flop

            set left_edge  [expr {min($left_edge, $x)}]
            set right_edge [expr {max($right_edge, $x + $width)}]
            incr row_index
        }
    }

    # --------------------------------------------------------------------------
    # Fence and the room above it for the read clock's short tree
    # --------------------------------------------------------------------------

    if {$fenced} {
        set group [$block findGroup capture_$clock]
        set foreign 0
        foreach inst [$group getInsts] {
            if {$inst ni $flops && ![string match TAP* [[$inst getMaster] getName]]} {
                $group removeInst $inst
                incr foreign
            }
        }
        utl::info FLW 525 "[llength $placed_flops] capture flops of $clock fixed in their columns,\
            $foreign other cells out of the fence."
        continue
    }

    set fence_bottom [lindex $rows 0 0]
    set fence_top    [expr {$fence_bottom + $row_count * $row_height}]

    set region [odb::dbRegion_create $block capture_$clock]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $left_edge $fence_bottom $right_edge $fence_top
    set group [odb::dbGroup_create $region capture_$clock]

    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box xMin] >= $left_edge && [$box xMax] <= $right_edge
                && [$box yMin] >= $fence_bottom && [$box yMax] <= $fence_top} {
            $group addInst $inst
        }
    }

    # Two rows above the fence stay free of logic for the clock buffers, which
    # legalisation may still place there.
    set tree_rows 2
    set blockage [odb::dbBlockage_create $block $left_edge $fence_top $right_edge \
                      [expr {$fence_top + $tree_rows * $row_height}]]
    $blockage setSoft

    utl::info FLW 524 [format "%d capture flops of %s in %d rows, %.2f um wide." \
        [llength $placed_flops] $clock $row_count [expr {($right_edge - $left_edge) / double($dbu)}]]
}
