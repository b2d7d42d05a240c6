# ==============================================================================
# clock_common.tcl : core_clk taps, sink classes and arrivals
# ==============================================================================

namespace eval ::core_clock {
    variable partition_taps {ch0 ch1 ch2 ch3}
    variable top_taps       {sram0 sram1 sched egress regs}

    # Port leaves: interface prefix and the tap that carries its registers
    variable port_leaves {crd sched reg regs egr egress}
}

proc ::core_clock::block {} {
    return [ord::get_db_block]
}

proc ::core_clock::microns {dbu_value} {
    expr {$dbu_value / double([[block] getDbUnitsPerMicron])}
}

proc ::core_clock::dbu {microns} {
    expr {round($microns * [[block] getDbUnitsPerMicron])}
}

proc ::core_clock::is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]}
}

proc ::core_clock::is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc ::core_clock::is_sram {inst} {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64"}
}

proc ::core_clock::is_partition {inst} {
    expr {[[$inst getMaster] getName] eq "dqe_channel"}
}

# A buffer or inverter: one signal input, one output, no clock pin
proc ::core_clock::is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && [$inst findITerm CLK] eq "NULL" && ![$inst isBlock]}
}

proc ::core_clock::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc ::core_clock::input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::core_clock::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Pin centre in um, or the instance's centre
proc ::core_clock::pin_location {iterm} {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    set box [$inst getBBox]
    set pins [$mterm getMPins]
    if {[llength $pins] == 0 || ![$inst isPlaced]} {
        return [list [microns [$box xCenter]] [microns [$box yCenter]]]
    }
    set pin_box [$mterm getBBox]
    set transform [$inst getTransform]
    set shape [odb::Rect]
    $shape init [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]
    $transform apply $shape
    list [microns [$shape xCenter]] [microns [$shape yCenter]]
}

proc ::core_clock::centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

# ------------------------------------------------------------------------------
# Sink classes
# ------------------------------------------------------------------------------

# Tap of a core_clk sink by its unit. Crossbar and slot-table registers go to
# the SRAM group on their side of the crossbar channel.
proc ::core_clock::tap_of {inst crossbar_x} {
    set name [$inst getName]
    if {[regexp {^u_channel([0-3])$} $name -> channel]} {
        return ch$channel
    }
    if {[regexp {^u_bank([0-7])[./]} $name -> bank]} {
        return sram[expr {$bank / 4}]
    }
    switch -glob -- $name {
        u_credit_intake* - u_stripe_sched* { return sched }
        u_egress*                          { return egress }
        u_regs* - u_core_reset*            { return regs }
    }
    lassign [pin_location [$inst findITerm CLK]] x y
    expr {$x < $crossbar_x ? "sram0" : "sram1"}
}

# Registers that take an input port or drive an output port, as {prefix
# instance} pairs. Buffers and inverters are passed freely, other logic up to
# depth cells.
proc ::core_clock::port_registers {prefixes depth} {
    set found {}
    foreach bterm [[block] getBTerms] {
        set port [$bterm getName]
        set prefix [lindex [split $port _] 0]
        if {$prefix ni $prefixes || [$bterm getNet] eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]

        # {net logic_cells_passed}
        set queue [list [list [$bterm getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net passed
            if {[dict exists $seen [$net getName]] || [dict size $seen] > 64} {
                continue
            }
            dict set seen [$net getName] 1

            if {$input} {
                set cells {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} {
                        continue
                    }
                    lappend cells $inst
                }
            } else {
                set cells [list [driver_of $net]]
            }

            foreach inst $cells {
                if {$inst eq "NULL" || [$inst isBlock] || [is_clock_gate $inst]} {
                    continue
                }
                if {[is_register $inst]} {
                    dict set found [$inst getName] [list $prefix $inst]
                    continue
                }
                set cost [expr {$passed + ([is_repeater $inst] ? 0 : 1)}]
                if {$cost > $depth} {
                    continue
                }
                if {$input} {
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend queue [list $next $cost]
                    }
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend queue [list [$iterm getNet] $cost]
                        }
                    }
                }
            }
        }
    }
    dict values $found
}

# Register, SRAM and partition clock pins below a net, through repeaters and
# clock gates
proc ::core_clock::sinks_below {net} {
    set sinks {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst] || [is_sram $inst] || [is_partition $inst]} {
                lappend sinks $iterm
            } elseif {[is_clock_gate $inst] || [is_repeater $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $sinks
}

# Clock gate clock pins below a net, through repeaters
proc ::core_clock::gates_below {net} {
    set gates {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_gate $inst]} {
                lappend gates $iterm
            } elseif {[is_repeater $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $gates
}

# Nets below a net, through repeaters, that drive register clock pins
proc ::core_clock::leaf_nets_below {net} {
    set leaves {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        set leaf 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                set leaf 1
            } elseif {[is_repeater $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
        if {$leaf} {
            lappend leaves $current
        }
    }
    return $leaves
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

proc ::core_clock::iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ::core_clock::iterm_of {pin_name} {
    set slash [string last / $pin_name]
    set inst [[block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $pin_name"
    }
    $inst findITerm [string range $pin_name [expr {$slash + 1}] end]
}

# Rising core_clk arrival at a pin, midway between early and late, in ps
proc ::core_clock::arrival {pin_name {scene ""}} {
    set options [list -digits 3]
    if {$scene ne ""} {
        lappend options -scene $scene
    }
    with_output_to_variable text [list report_arrival {*}$options [get_pins $pin_name]]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

# Insertion of the partition's own core_clk tree from its timing view, in ps
proc ::core_clock::partition_insertion {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel

    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        set start [string first {pin (core_clk)} $text]
    }
    if {$start < 0} {
        error "no core_clk pin in $lib_file"
    }
    set rest [string range $text $start end]

    set times {}
    foreach kind {min max} {
        set pattern {_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\("([^"]+)"}
        if {![regexp $kind$pattern $rest -> values]} {
            error "no ${kind}_clock_tree_path for core_clk in $lib_file"
        }
        dict set times $kind [tcl::mathfunc::$kind {*}[split [string map {" " ""} $values] ,]]
    }
    expr {([dict get $times min] + [dict get $times max]) / 2.0}
}
