# ==============================================================================
# clock_trim.tcl : core_clk groups trimmed on the routed wires
# ==============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

# The tree is balanced on placement estimates. Once routed, the arbiter's
# leaf in the crowded band came out 70 ps later than aimed and the
# scheduler's port leaf 33 ps later, so each group is brought back to the
# middle of the groups on the extracted wires. Pads come out in front of a
# late group and go in front of an early one, and the repairs that follow
# time against the trimmed tree.
namespace eval ::clock_trim {
    variable scene     [lindex $::corners 0]
    variable tolerance 5.0
    variable pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
    variable partition_delay [::core_clock::partition_insertion $::env(ECO_PARTITION_LIB)]
    variable changes 0
    variable lines {}

    # The ECO sources this file at its own top level, where a name that the
    # namespace has not declared would resolve to the ECO's global of that
    # name (its lists of added and removed cells among them). Every name
    # that the steps below set is declared here for that reason.
    variable groups {} before {} after {} target 0.0
    variable spread_before 0.0 spread_after 0.0
    variable group {} entry {} pin {} time 0.0 next 0.0 best {}
    variable removed 0 added 0 pad {} name {} cell {}
    variable channel {} inst {} sinks {} sink {} gate {} iterm {}

    namespace path ::core_clock
}

# ------------------------------------------------------------------------------
# Groups: the pin that pads stand in front of, and the sinks it times
# ------------------------------------------------------------------------------

namespace eval ::clock_trim {
    # group -> {pin sinks}; a partition has its pin as its sink
    set groups {}
    foreach channel {0 1 2 3} {
        set pin u_channel$channel/core_clk
        dict set groups ch$channel [list $pin [list $pin]]
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_(sram[01]|sched|egress|regs)(_port|_grant)?$} $name] || [string match clk_leaf_* $name]} {
            set sinks [lmap iterm [sinks_below [output_net $inst]] {iterm_name $iterm}]
            dict set groups $name [list [iterm_name [input_iterm $inst]] $sinks]
        } elseif {[regexp {^clk_(sram[01]|sched|egress|regs)_gates$} $name]} {
            foreach iterm [gates_below [output_net $inst]] {
                set gate [$iterm getInst]
                set sinks [lmap sink [sinks_below [output_net $gate]] {iterm_name $sink}]
                dict set groups [$gate getName] [list [iterm_name $iterm] $sinks]
            }
        }
    }
    dict for {group entry} $groups {
        if {[llength [lindex $entry 1]] == 0} {
            utl::error FLW 841 "Clock group $group has no sink."
        }
    }

    proc group_time {group} {
        variable groups
        variable scene
        variable partition_delay
        lassign [dict get $groups $group] pin sinks
        if {[string match ch? $group]} {
            return [expr {[arrival $pin $scene] + $partition_delay}]
        }
        set total 0.0
        foreach sink $sinks {
            set total [expr {$total + [arrival $sink $scene]}]
        }
        expr {$total / [llength $sinks]}
    }

    proc median {values} {
        set sorted [lsort -real $values]
        set count [llength $sorted]
        set middle [expr {$count / 2}]
        if {$count % 2} {
            return [lindex $sorted $middle]
        }
        expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
    }
}

# ------------------------------------------------------------------------------
# Pads in front of a pin
# ------------------------------------------------------------------------------

namespace eval ::clock_trim {
    # The pad that drives the pin alone, if the tree put one there. A pad
    # that drives more, in front of a tap, moves every group below it.
    proc pad_before {pin} {
        set net [[iterm_of $pin] getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(pad|trim)_} [$driver getName]] || ![is_repeater $driver]} {
            return NULL
        }
        set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
        if {$loads != 1 || [llength [$net getBTerms]] > 0} {
            return NULL
        }
        return $driver
    }

    # The pad's loads go back onto its input net, and the pad with its net goes.
    proc remove_pad {pad} {
        set input_net [[input_iterm $pad] getNet]
        set output_net [output_net $pad]
        set kept [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        $output_net setDoNotTouch 0
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                set kept_load [$load isDoNotTouch]
                $load setDoNotTouch 0
                $iterm disconnect
                $iterm connect $input_net
                $load setDoNotTouch $kept_load
            }
        }
        $pad setDoNotTouch 0
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output_net
        $input_net setDoNotTouch $kept
    }

    # The tree's cells and nets are kept from repair, so each is let go for
    # the insertion and kept again after.
    proc add_pad {pin name cell} {
        set iterm [iterm_of $pin]
        set load [$iterm getInst]
        set net [$iterm getNet]
        set kept_net [$net isDoNotTouch]
        set kept_load [$load isDoNotTouch]
        $net setDoNotTouch 0
        $load setDoNotTouch 0
        lassign [pin_location $iterm] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_out
        set pad [driver_of [$iterm getNet]]
        $net setDoNotTouch $kept_net
        $load setDoNotTouch $kept_load
        [output_net $pad] setDoNotTouch $kept_net
        $pad setDoNotTouch 1
        return $pad
    }
}

# ------------------------------------------------------------------------------
# Trim
# ------------------------------------------------------------------------------

namespace eval ::clock_trim {
    set before {}
    dict for {group entry} $groups {
        dict set before $group [group_time $group]
    }
    set target [median [dict values $before]]

    dict for {group time} $before {
        set pin [lindex [dict get $groups $group] 0]
        set removed 0
        set added 0

        # Late: pads out while the group stays nearer the target
        while {$time - $target > $tolerance && [set pad [pad_before $pin]] ne "NULL"} {
            remove_pad $pad
            incr removed
            set next [group_time $group]
            if {$target - $next > $time - $target} {
                # One pad too many: the fastest goes back in its place
                add_pad $pin trim_[regsub -all {[^A-Za-z0-9_]+} $group _]_back [lindex $pad_cells end]
                set time [group_time $group]
                incr added
                break
            }
            set time $next
        }

        # Early: pads in, the slowest first, while the group comes nearer
        set name trim_[regsub -all {[^A-Za-z0-9_]+} $group _]
        while {$target - $time > $tolerance} {
            set best ""
            foreach cell $pad_cells {
                set pad [add_pad $pin ${name}_$added $cell]
                set next [group_time $group]
                if {abs($next - $target) < abs($time - $target)} {
                    set best $next
                    break
                }
                remove_pad $pad
            }
            if {$best eq ""} {
                break
            }
            set time $best
            incr added
        }

        incr changes [expr {$removed + $added}]
        lappend lines [format "  %-44s %8.1f %8.1f %4d %4d" $group [dict get $before $group] $time $removed $added]
    }

    set spread_before [expr {[tcl::mathfunc::max {*}[dict values $before]] - [tcl::mathfunc::min {*}[dict values $before]]}]
    set after [lmap group [dict keys $groups] {group_time $group}]
    set spread_after [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
    set lines [linsert $lines 0 \
        [format "core_clk groups at %s on the extracted wires, target %.1f ps" $scene $target] \
        [format "  %-44s %8s %8s %4s %4s" group before after out in]]
    lappend lines [format "  %-44s %8.1f %8.1f" "spread of the groups" $spread_before $spread_after]
    utl::info FLW 842 [join $lines \n]
}
