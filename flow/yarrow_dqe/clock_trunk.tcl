# ==============================================================================
# clock_trunk.tcl : core_clk trunk, taps and leaf roots before the tree
# ==============================================================================

source [file join [file dirname [info script]] clock_common.tcl]
namespace eval ::core_clock {
    source [file join [file dirname [info script]] outline.tcl]
}

namespace eval ::core_clock {
    variable trunk_cell BUFx12f_ASAP7_75t_L
    variable tap_cell   BUFx16f_ASAP7_75t_L
    variable root_cell  BUFx12f_ASAP7_75t_L

    # Stages before the split and on every branch. The port stands beside
    # the split, so the common path is short. Five stages keep the segments
    # of the long branches near 55 um, where routed wires stay close to the
    # estimate that the taps are matched on.
    variable common_stages           7
    variable branch_stages           5
    variable partition_branch_stages 5

    # Port registers: cells of logic allowed between a port and its register
    variable port_depth 1

    # The arbiter's request stage and grant registers, placed together in
    # its region. Their names keep the escape before the index.
    variable grant_pattern {^u_write_xbar\.(held_(valid|bank|half|id)|grant_before_(valid|id)|lane_grant_(valid|id)|column_(lane|half))\\?\[}

    # Registers that one clock gate drives, and the span of their box in um,
    # at most. At 48 registers within 60 um the register block's counter
    # gates took up to 105 ps below the gate and set the tree's aim, 50 ps
    # after the latest group without a gate.
    variable gate_fanout 24
    variable gate_span   30.0
}

# Clock wires are estimated on M5, where the trunk and tree are routed.
set_wire_rc -clock -layer M5

# The output net takes the buffer's name with _out. A net and an instance of
# one name stop the netlist readers of the later checks.
proc ::core_clock::new_buffer {cell name input_net location} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 801 "No cell $cell for the core_clk trunk."
    }
    set inst [odb::dbInst_create [block] $master $name]
    set net [odb::dbNet_create [block] ${name}_out]
    $net setSigType CLOCK
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [input_iterm $inst] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Points spaced evenly along an L from start to end, the leg along first_axis
# first
proc ::core_clock::l_path_points {start end count first_axis} {
    lassign $start x0 y0
    lassign $end x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set first [expr {$first_axis eq "x" ? abs($dx) : abs($dy)}]
    set length [expr {abs($dx) + abs($dy)}]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / double($count)}]
        set on_first [expr {min($along, $first)}]
        set on_second [expr {max($along - $first, 0.0)}]
        if {$first_axis eq "x"} {
            set x [expr {$x0 + ($dx < 0 ? -$on_first : $on_first)}]
            set y [expr {$y0 + ($dy < 0 ? -$on_second : $on_second)}]
        } else {
            set x [expr {$x0 + ($dx < 0 ? -$on_second : $on_second)}]
            set y [expr {$y0 + ($dy < 0 ? -$on_first : $on_first)}]
        }
        lappend points [list $x $y]
    }
    return $points
}

proc ::core_clock::without {items removed} {
    set kept {}
    foreach item $items {
        if {$item ni $removed} {
            lappend kept $item
        }
    }
    return $kept
}

# Halves a list of pins along the wider side of their box until each part
# holds at most limit pins within a box of at most span um a side
proc ::core_clock::split_pins {pins limit span} {
    set keyed {}
    foreach iterm $pins {
        lappend keyed [concat [pin_location $iterm] [list $iterm]]
    }
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || [llength $pins] <= $limit && max($width, $height) <= $span} {
        return [list $pins]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $keyed]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 2}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
    concat [split_pins $low $limit $span] [split_pins $high $limit $span]
}

# Copies of a clock gate, each with a share of its registers, beside them
proc ::core_clock::split_gate {gate limit span} {
    set output [output_net $gate]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    set parts [split_pins $pins $limit $span]
    set copies 0
    foreach part [lrange $parts 1 end] {
        incr copies
        set name [$gate getName]_copy$copies
        set copy [odb::dbInst_create [block] [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create [block] ${name}_out]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid [lmap iterm $part {pin_location $iterm}]] x y
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
    }
    lassign [centroid [lmap iterm [lindex $parts 0] {pin_location $iterm}]] x y
    $gate setLocation [dbu $x] [dbu $y]
    return $copies
}

proc ::core_clock::chain {cell prefix input_net points} {
    set net $input_net
    set index 0
    foreach point $points {
        set net [new_buffer $cell ${prefix}_$index $net $point]
        incr index
    }
    return $net
}

# Keeps a point inside the L's band, under the notch, clear of the partitions
proc ::core_clock::band_point {x y} {
    variable margin
    variable notch_x
    variable notch_y
    variable partition_y
    variable partition_height
    variable die_width
    set low [expr {$partition_y + $partition_height + 2.0}]
    set high [expr {$notch_y - $margin - 1.0}]
    list [expr {min(max($x, $margin + 1.0), $die_width - $margin - 1.0)}] \
         [expr {min(max($y, $low), $high)}]
}

# ------------------------------------------------------------------------------
# Clock gates copied where they drive many registers
# ------------------------------------------------------------------------------

# An egress gate clocks a whole 256-bit beat spread over the left arm, and a
# slot-table gate a few registers far apart. Their trees alone took up to
# 210 ps. Copies, each beside a share of the registers, keep the gated
# branches as short as the others.
namespace eval ::core_clock {
    set gate_copies 0
    foreach iterm [[[block] findNet core_clk] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
            incr gate_copies [split_gate $inst $gate_fanout $gate_span]
        }
    }
    utl::info FLW 805 "Copied clock gates $gate_copies times, each to at most $gate_fanout registers within $gate_span um."
}

# ------------------------------------------------------------------------------
# Sinks of core_clk by tap
# ------------------------------------------------------------------------------

namespace eval ::core_clock {
    set clock_net [[block] findNet core_clk]
    set clock_port [[block] findBTerm core_clk]
    if {$clock_net eq "NULL" || $clock_port eq "NULL"} {
        utl::error FLW 802 "No core_clk port and net."
    }

    # The crossbar channel lies between the two SRAM groups.
    set crossbar_x [expr {[lindex $group_x 1] - $crossbar_channel / 2.0}]

    set by_tap {}
    set locations {}
    set srams {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set tap [tap_of $inst $crossbar_x]
        dict lappend by_tap $tap $iterm
        dict lappend locations $tap [pin_location $iterm]
        if {[is_sram $inst]} {
            lappend srams $iterm
        }
    }

    foreach tap [concat $partition_taps $top_taps] {
        if {![dict exists $by_tap $tap]} {
            utl::error FLW 803 "Tap $tap has no core_clk sinks."
        }
    }
}

# ------------------------------------------------------------------------------
# Port registers on dedicated leaves
# ------------------------------------------------------------------------------

# Only registers clocked straight from core_clk can move; a gated one keeps
# its gate and stays on its tap's main leaves.
namespace eval ::core_clock {
    set port_sinks {}
    set gated_ports 0
    foreach entry [port_registers [dict keys $port_leaves] $port_depth] {
        lassign $entry prefix inst
        set clock_pin [$inst findITerm CLK]
        if {[$clock_pin getNet] ne $clock_net} {
            incr gated_ports
            continue
        }
        dict lappend port_sinks [dict get $port_leaves $prefix] $clock_pin
    }
    dict for {tap pins} $port_sinks {
        dict set by_tap $tap [without [dict get $by_tap $tap] $pins]
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins off the net
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They are taken off here and hang on their
# group's register leaves once the tree stands.
namespace eval ::core_clock {
    foreach iterm $srams {
        $iterm disconnect
    }
    foreach tap {sram0 sram1} {
        dict set by_tap $tap [without [dict get $by_tap $tap] $srams]
    }
}

# ------------------------------------------------------------------------------
# Tap places
# ------------------------------------------------------------------------------

namespace eval ::core_clock {
    set tap_points {}
    foreach channel {0 1 2 3} {
        lassign [pin_location [lindex [dict get $by_tap ch$channel] 0]] x y
        dict set tap_points ch$channel [list $x [expr {$partition_y + $partition_height + 1.5}]]
    }
    foreach tap $top_taps {
        dict set tap_points $tap [centroid [dict get $locations $tap]]
    }

    # A tap and its root buffer beside a macro would take their current from
    # the end of a row, where the grid's straps stop at the halo, and set the
    # top's worst static drop. Such a tap moves clear of the macro by a strap
    # pitch beyond its halo.
    set macro_clearance [expr {2.0 + 5.4}]
    foreach tap $top_taps {
        lassign [dict get $tap_points $tap] x y
        foreach inst [[block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set left   [expr {[microns [$box xMin]] - $macro_clearance}]
            set right  [expr {[microns [$box xMax]] + $macro_clearance}]
            set bottom [expr {[microns [$box yMin]] - $macro_clearance}]
            set top    [expr {[microns [$box yMax]] + $macro_clearance}]
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set x [expr {$x - $left < $right - $x ? $left : $right}]
            }
        }
        dict set tap_points $tap [list $x $y]
    }

    # The split stands in the band at the middle of the taps.
    lassign [centroid [dict values $tap_points]] split_x split_y
    set split [band_point $split_x $split_y]
}

# ------------------------------------------------------------------------------
# Trunk: common path from the port, then one branch a tap
# ------------------------------------------------------------------------------

namespace eval ::core_clock {
    $clock_net setSigType CLOCK

    # The common path leaves the port on the notch's vertical edge and goes
    # down into the band before it turns west, clear of the SRAMs.
    set port_box [[lindex [$clock_port getBPins] 0] getBBox]
    set start [list [expr {$notch_x - $margin - 1.0}] [microns [$port_box yCenter]]]
    set common_points [l_path_points $start $split [expr {$common_stages - 1}] y]
    set common_net [chain $trunk_cell clk_trunk $clock_net [concat [list $start] $common_points]]

    set tap_nets {}
    foreach tap [concat $partition_taps $top_taps] {
        set end [dict get $tap_points $tap]
        set stages [expr {$tap in $partition_taps ? $partition_branch_stages : $branch_stages}]
        set points [l_path_points $split [band_point {*}$end] [expr {$stages - 1}] x]
        set branch_net [chain $trunk_cell clk_branch_$tap $common_net $points]
        dict set tap_nets $tap [new_buffer $tap_cell clk_tap_$tap $branch_net $end]
    }
}

# ------------------------------------------------------------------------------
# Sinks onto the taps, roots of the leaf trees
# ------------------------------------------------------------------------------

namespace eval ::core_clock {
    foreach channel {0 1 2 3} {
        set pin [lindex [dict get $by_tap ch$channel] 0]
        $pin disconnect
        $pin connect [dict get $tap_nets ch$channel]
    }

    # Registers, clock gates, grant registers and port registers of a tap
    # each get a root of their own, so that the padding in front of each root
    # can even them out.
    set leaf_nets {}
    set grant_count 0
    foreach tap $top_taps {
        set registers {}
        set gates {}
        set grants {}
        foreach iterm [dict get $by_tap $tap] {
            if {[is_clock_gate [$iterm getInst]]} {
                lappend gates $iterm
            } elseif {[regexp $grant_pattern [[$iterm getInst] getName]]} {
                lappend grants $iterm
            } else {
                lappend registers $iterm
            }
        }

        set root_net [new_buffer $root_cell clk_$tap [dict get $tap_nets $tap] [dict get $tap_points $tap]]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $root_net
        }
        lappend leaf_nets [$root_net getName]

        if {[llength $gates]} {
            set point [centroid [lmap iterm $gates {pin_location $iterm}]]
            set gate_net [new_buffer $root_cell clk_${tap}_gates [dict get $tap_nets $tap] $point]
            foreach iterm $gates {
                $iterm disconnect
                $iterm connect $gate_net
            }
            lappend leaf_nets [$gate_net getName]
        }

        if {[llength $grants]} {
            set point [centroid [lmap iterm $grants {pin_location $iterm}]]
            set grant_net [new_buffer $root_cell clk_${tap}_grant [dict get $tap_nets $tap] $point]
            foreach iterm $grants {
                $iterm disconnect
                $iterm connect $grant_net
            }
            lappend leaf_nets [$grant_net getName]
            incr grant_count [llength $grants]
        }

        if {[dict exists $port_sinks $tap]} {
            set pins [dict get $port_sinks $tap]
            set point [centroid [lmap iterm $pins {pin_location $iterm}]]
            set port_net [new_buffer $root_cell clk_${tap}_port [dict get $tap_nets $tap] $point]
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $port_net
            }
            lappend leaf_nets [$port_net getName]
        }
    }

    # Gated nets get trees only when they are named.
    set gated_nets {}
    foreach name $leaf_nets {
        foreach iterm [[[block] findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_clock_gate $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend gated_nets [$out getName]
                }
            }
        }
    }

    set ::env(CTS_ARGS) [list -clk_nets [concat $leaf_nets $gated_nets] -apply_ndr none]
}

# ------------------------------------------------------------------------------
# Trunk kept as built
# ------------------------------------------------------------------------------

namespace eval ::core_clock {
    set trunk_cells 0
    foreach inst [[block] getInsts] {
        if {[string match clk_trunk_* [$inst getName]] || [string match clk_branch_* [$inst getName]]} {
            set_dont_touch [$inst getName]
            set_dont_touch [[output_net $inst] getName]
            incr trunk_cells
        }
    }
    set_dont_touch core_clk

    detailed_placement

    utl::info FLW 804 "core_clk trunk: $trunk_cells cells, split at ([format %.1f [lindex $split 0]], [format %.1f [lindex $split 1]]), [llength $leaf_nets] leaf roots, $grant_count grant registers on their own, [llength $gated_nets] gated nets, [llength $srams] SRAM clock pins held, [llength [concat {*}[dict values $port_sinks]]] port registers on their own leaves, $gated_ports gated port registers left."
}
