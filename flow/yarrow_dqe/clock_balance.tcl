# ==============================================================================
# clock_balance.tcl : SRAMs onto their leaves, taps balanced, timing repaired
# ==============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

namespace eval ::core_clock {
    # Pad cells, slowest first
    variable pad_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
    variable tolerance 4.0

    variable sram_leaf_cell BUFx12f_ASAP7_75t_R

    # Setup at the first corner, which is the slow one
    variable scene [expr {[info exists ::env(CORNERS)] ? [lindex $::env(CORNERS) 0] : ""}]
    variable partition_delay [partition_insertion $::env(PARTITION_LIB)]

    # The partitions' registers can see the clock this much ahead of the
    # top's, for paths from their registers that need more than a cycle. The
    # partitions set the top's aim, so a lead adds to the insertion.
    variable partition_lead $::env(CLOCK_PARTITION_LEAD)

    # The arbiter's grant registers can see the clock this much after the
    # rest of the top, for requests that arrive late in the cycle.
    variable grant_delay $::env(CLOCK_GRANT_DELAY)
}

# ------------------------------------------------------------------------------
# SRAM clock pins onto their group's register tree
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets a leaf buffer of its own beside it, driven from its
# group's root and padded later like the groups. On a register leaf the SRAM
# pins slowed the leaf, and as a sibling of the nearest leaf an SRAM still came
# up to 50 ps late over the long wire to its clock pin.
namespace eval ::core_clock {
    set hung 0
    foreach inst [[block] getInsts] {
        if {![is_sram $inst]} {
            continue
        }
        set clock_pin [$inst findITerm clk]
        if {[$clock_pin getNet] ne "NULL"} {
            continue
        }
        if {![regexp {^u_bank([0-7])[./]} [$inst getName] -> bank]} {
            utl::error FLW 811 "SRAM [$inst getName] belongs to no bank."
        }
        set root_buffer [[block] findInst clk_sram[expr {$bank / 4}]]
        if {$root_buffer eq "NULL" || [set root [output_net $root_buffer]] eq "NULL"} {
            utl::error FLW 812 "No root clk_sram[expr {$bank / 4}] for [$inst getName]."
        }

        lassign [pin_location $clock_pin] x y
        set name clk_leaf_[string map {. _ / _} [$inst getName]]
        set master [[ord::get_db] findMaster $sram_leaf_cell]
        set buffer [odb::dbInst_create [block] $master $name]
        set net [odb::dbNet_create [block] ${name}_out]
        $net setSigType CLOCK
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        [input_iterm $buffer] connect $root
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        incr hung
    }
    detailed_placement
    utl::info FLW 814 "Hung $hung SRAM clock pins on leaf buffers of their own."
}

# ------------------------------------------------------------------------------
# Groups: a leaf root or a partition, and the time its sinks see
# ------------------------------------------------------------------------------

set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement

namespace eval ::core_clock {
    # group -> {pin that padding goes in front of, offset from that pin to
    # the mean of the group's sinks}
    set groups {}
    foreach channel {0 1 2 3} {
        dict set groups ch$channel [list u_channel$channel/core_clk $partition_delay]
    }

    proc add_group {name input output} {
        variable groups
        variable scene
        set sinks [sinks_below $output]
        if {[llength $sinks] == 0} {
            utl::error FLW 815 "Clock group $name has no sink."
        }
        set total 0.0
        foreach sink $sinks {
            set total [expr {$total + [arrival [iterm_name $sink] $scene]}]
        }
        dict set groups $name [list $input [expr {$total / [llength $sinks] - [arrival $input $scene]}]]
    }

    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_(sram[01]|sched|egress|regs)(_port|_grant)?$} $name] || [string match clk_leaf_* $name]} {
            add_group $name [iterm_name [input_iterm $inst]] [output_net $inst]
        } elseif {[regexp {^clk_(sram[01]|sched|egress|regs)_gates$} $name]} {
            foreach iterm [gates_below [output_net $inst]] {
                set gate [$iterm getInst]
                add_group [$gate getName] [iterm_name $iterm] [output_net $gate]
            }
        }
    }

    proc group_time {group} {
        variable groups
        variable scene
        lassign [dict get $groups $group] pin offset
        expr {[arrival $pin $scene] + $offset}
    }

    # The load goes back onto the pad's input net, and the pad with its net goes.
    proc remove_pad {pad} {
        set input_net [[input_iterm $pad] getNet]
        set output_net [output_net $pad]
        set kept [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        $output_net setDoNotTouch 0
        foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $output_net
        $input_net setDoNotTouch $kept
    }

    # Pads in front of pin until time_of gives the target within the tolerance
    proc pad_to {pin prefix target time_of} {
        variable pad_cells
        variable tolerance
        lassign [pin_location [iterm_of $pin]] x y
        set pads 0
        while {[set early [expr {$target - [{*}$time_of]}]] > $tolerance} {
            # The trunk's nets are kept from repair. The insertion may break
            # one, and both halves are kept again after.
            set net [[iterm_of $pin] getNet]
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0

            set pad_name ${prefix}_$pads
            insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins [get_pins $pin] \
                -location [list $x $y] -buffer_name $pad_name -net_name ${pad_name}_out
            set pad [driver_of [[iterm_of $pin] getNet]]
            if {$kept} {
                $net setDoNotTouch 1
                [output_net $pad] setDoNotTouch 1
            }
            estimate_parasitics -placement

            # A pad that overshoots becomes a faster one. It stays if it
            # still leaves the group nearer the target than before, else it goes.
            foreach faster [lrange $pad_cells 1 end] {
                if {[{*}$time_of] - $target <= $tolerance} {
                    break
                }
                replace_cell [$pad getName] $faster
                estimate_parasitics -placement
            }
            set late [expr {[{*}$time_of] - $target}]
            if {$late > $tolerance} {
                if {$late < $early} {
                    incr pads
                } else {
                    remove_pad $pad
                    estimate_parasitics -placement
                }
                break
            }
            incr pads
        }
        return $pads
    }

    proc report_groups {title} {
        variable groups
        set lines [list $title]
        foreach group [lsort [dict keys $groups]] {
            lassign [dict get $groups $group] pin offset
            lappend lines [format "  %-40s %8.1f ps at %s, %6.1f ps below" $group [group_time $group] $pin $offset]
        }
        utl::info FLW 816 [join $lines \n]
    }
}

# ------------------------------------------------------------------------------
# Taps: every branch end up to the latest
# ------------------------------------------------------------------------------

# Partition taps and top taps are each matched among themselves.
namespace eval ::core_clock {
    set tap_pins {}
    foreach inst [[block] getInsts] {
        if {[regexp {^clk_tap_(.+)$} [$inst getName] -> tap]} {
            set class [expr {$tap in $partition_taps ? "partition" : "top"}]
            dict set tap_pins $class [$inst getName] [iterm_name [input_iterm $inst]]
        }
    }
    set tap_pads 0
    dict for {class pins} $tap_pins {
        set tap_target [tcl::mathfunc::max {*}[lmap pin [dict values $pins] {arrival $pin $scene}]]
        dict for {tap pin} $pins {
            incr tap_pads [pad_to $pin pad_$tap $tap_target [list arrival $pin $scene]]
        }
    }
    set tap_pins [dict merge [dict get $tap_pins partition] [dict get $tap_pins top]]
    set lines [list "core_clk taps after $tap_pads pads (ps at $scene)"]
    dict for {tap pin} $tap_pins {
        lappend lines [format "  %-16s %8.1f" $tap [arrival $pin $scene]]
    }
    utl::info FLW 817 [join $lines \n]
}

# ------------------------------------------------------------------------------
# Padding: every group up to the latest
# ------------------------------------------------------------------------------

# The partitions' own trees are longer than the top's leaf trees, so the top's
# groups take delay in front of their roots until their sinks see the clock
# when the partitions' registers do.
namespace eval ::core_clock {
    report_groups "core_clk groups before padding (ps at $scene)"

    proc lead_of {group} {
        variable partition_lead
        variable grant_delay
        if {[string match ch? $group]} {
            return $partition_lead
        }
        expr {[string match *_grant $group] ? -$grant_delay : 0.0}
    }
    set target [tcl::mathfunc::max {*}[lmap group [dict keys $groups] {
        expr {[group_time $group] + [lead_of $group]}
    }]]
    # SRAM leaves hang below their group's root, so they follow it.
    set order [concat [lsearch -all -inline -not -glob [dict keys $groups] clk_leaf_*] \
                      [lsearch -all -inline -glob [dict keys $groups] clk_leaf_*]]
    set pads 0
    foreach group $order {
        set pin [lindex [dict get $groups $group] 0]
        incr pads [pad_to $pin pad_[regsub -all {[^A-Za-z0-9_]+} $group _] \
            [expr {$target - [lead_of $group]}] [list group_time $group]]
    }

    report_groups "core_clk groups after $pads pads (ps at $scene), aim [format %.1f $target] ps"
    detailed_placement
}

# ------------------------------------------------------------------------------
# Clock network kept as balanced
# ------------------------------------------------------------------------------

namespace eval ::core_clock {
    set kept 0
    set nets [list [[block] findNet core_clk]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([is_repeater $inst] || [is_clock_gate $inst])} {
                set_dont_touch [$inst getName]
                lappend nets [output_net $inst]
                incr kept
            }
        }
    }
    utl::info FLW 818 "Kept $kept cells of the core_clk network as they are."
}

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts scan_reorder.tcl]

# ------------------------------------------------------------------------------
# Constraints on the built tree, then setup and hold
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival of core_clk at the registers, which
# the SDC finds once the tree is marked as built.
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_latency -clock core_clk
report_worst_slack -max
report_worst_slack -min
