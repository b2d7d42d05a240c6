# ==============================================================================
# pins.tcl : top-level pins on the edges of the L
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Edges that carry pins: the axis along the edge, its fixed coordinate, and
# the side on which the die lies.
set ::pin_edges [dict create \
    bottom       [list x 0         1] \
    left         [list y 0         1] \
    notch_bottom [list x $notch_y  -1] \
    notch_side   [list y $notch_x  -1]]

# Pin shapes reach this far into the die from its edge
set ::pin_depth 0.2

# The router takes the notch for a wide obstruction, so a pin that touches
# one of its edges shorts to it and breaks the end-of-line spacing (344
# markers on 172 pins in a trial route). Pins on the notch's edges stand two
# M4 pitches inside the edge, clear of the 72 nm kept from wide metal.
set ::pin_inset [dict create bottom 0 left 0 notch_bottom 0.096 notch_side 0.096]

# Track indexes taken, by edge and layer, so that no two pins come closer than
# two tracks.
set ::pin_tracks {}

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

# Puts a port on the free track of layer nearest to position along edge
proc put_pin {port edge layer_name position} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [dict get $::pin_edges $edge] axis fixed inward

    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set wanted [expr {round(($position * $dbu - $origin) / double($step))}]

    set key "$edge $layer_name"
    set taken [expr {[dict exists $::pin_tracks $key] ? [dict get $::pin_tracks $key] : {}}]
    for {set offset 0} {$offset < $count} {incr offset} {
        foreach index [list [expr {$wanted + $offset}] [expr {$wanted - $offset}]] {
            set free 1
            foreach other $taken {
                if {abs($other - $index) < 2} {
                    set free 0
                    break
                }
            }
            if {$free} {
                break
            }
        }
        if {$free} {
            break
        }
    }
    dict lappend ::pin_tracks $key $index

    set along [expr {($origin + $index * $step) / double($dbu)}]
    set across [expr {$fixed + $inward * ([dict get $::pin_inset $edge] + $::pin_depth / 2.0)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    if {$axis eq "x"} {
        place_pin -pin_name $port -layer $layer_name -location [list $along $across] \
            -pin_size [list $width $::pin_depth]
    } else {
        place_pin -pin_name $port -layer $layer_name -location [list $across $along] \
            -pin_size [list $::pin_depth $width]
    }
}

# Ports at an even pitch from one position to another along an edge
proc spread_pins {ports edge layer from to} {
    set count [llength $ports]
    set pitch [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach port $ports {
        put_pin $port $edge $layer [expr {$from + $index * $pitch}]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Partition pins: links straight below, chains to the nearest edge
# ------------------------------------------------------------------------------

# A port wired to one partition pin alone stands on the die's bottom edge
# below it, on its layer, when the pin is on the partition's bottom edge. On
# its top edge, which faces the top's logic, it is a scan chain end and goes to
# the nearest point of the left edge or the notch's bottom edge.
set partition_top    [expr {round($partition_height * $dbu)}]

foreach channel {0 1 2 3} {
    set inst [$block findInst u_channel$channel]
    set origin_x [lindex $partition_x $channel]

    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
            continue
        }
        set port [[lindex [$net getBTerms] 0] getName]
        set mterm [$iterm getMTerm]
        set box [$mterm getBBox]
        set layer_name [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set pin_x [expr {$origin_x + [$box xCenter] / double($dbu)}]

        if {[$box yMin] == 0} {
            put_pin $port bottom $layer_name $pin_x
        } elseif {[$box yMax] == $partition_top} {
            set pin_y [expr {$partition_y + $partition_height}]
            set to_left  [expr {$pin_x + $notch_y - $pin_y}]
            set to_notch [expr {max($notch_x - $pin_x, 0) + $notch_y - $pin_y}]
            if {$to_left < $to_notch} {
                put_pin $port left M4 [expr {($pin_y + $notch_y) / 2.0}]
            } else {
                put_pin $port notch_bottom M5 [expr {max($pin_x, $notch_x + $margin)}]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Egress: left edge, beside the egress reader
# ------------------------------------------------------------------------------

set egress_ports [concat [port_names egr_data*] [port_names egr_queue*] \
                         [port_names egr_valid] [port_names egr_start] \
                         [port_names egr_end] [port_names egr_error] [port_names egr_ready]]
spread_pins $egress_ports left M4 [expr {$notch_y + $margin}] [expr {$die_height - 2 * $margin}]

# ------------------------------------------------------------------------------
# Credits: notch bottom edge, above the scheduler over ch2 and ch3
# ------------------------------------------------------------------------------

set credit_ports [concat [port_names crd_valid] [port_names crd_queue*] \
                         [port_names crd_page*] [port_names crd_ready]]
set credit_pitch 0.96
set credit_centre [expr {([lindex $partition_x 2] + [lindex $partition_x 3] + $partition_width) / 2.0}]
set credit_span [expr {$credit_pitch * ([llength $credit_ports] - 1)}]
spread_pins $credit_ports notch_bottom M5 \
    [expr {$credit_centre - $credit_span / 2.0}] [expr {$credit_centre + $credit_span / 2.0}]

# ------------------------------------------------------------------------------
# Notch's vertical edge: core_clk near the bend, scan, register port above
# ------------------------------------------------------------------------------

put_pin core_clk notch_side M4 [expr {$notch_y + 2 * $margin}]

# The bend is the centre of the top's own logic, so the core reset, the scan
# enable and the top's four chains enter there.
set bend_ports [list core_rst_n scan_en]
foreach chain {0 1 2 3} {
    lappend bend_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set bend_pitch 0.96
set bend_from  [expr {$notch_y + 4 * $margin}]
set bend_to    [expr {$bend_from + $bend_pitch * ([llength $bend_ports] - 1)}]
spread_pins $bend_ports notch_side M4 $bend_from $bend_to

set register_ports [concat [port_names reg_req] [port_names reg_we] [port_names reg_addr*] \
                           [port_names reg_wdata*] [port_names reg_ack] [port_names reg_rdata*]]
spread_pins $register_ports notch_side M4 [expr {$bend_to + 2 * $margin}] \
    [expr {$die_height - 2 * $margin}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 711 "Ports without a pin: [lrange $unplaced 0 9] ([llength $unplaced] in all)."
}
utl::info FLW 712 "Placed [llength [$block getBTerms]] pins on the edges of the L."
