# ==============================================================================
# eco.tcl : last repairs on the routed and filled layout
# ==============================================================================

set started  [clock seconds]
set corners  {slow fast}
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Corners, database and routing settings
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
foreach margin [list $setup_margin $hold_margin] {
    if {![string is double -strict $margin]} {
        utl::error FLW 904 "Margin '$margin' is no time in ps."
    }
}

# Share of the slew and capacitance limits kept in hand, in percent, for
# nets on which the sign-off's extraction reads more than the stage's own
set limit_margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] ? $::env(ECO_LIMIT_MARGIN) : 0}]
if {![string is double -strict $limit_margin]} {
    utl::error FLW 909 "Limit margin '$limit_margin' is no share in percent."
}

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners. The
# port budgets count from the clock arrivals, so the constraints are read
# again on every new extraction, as sign-off reads them.
proc read_routed_layout {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    foreach corner $::corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }

    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

proc timing_figures {} {
    set figures {}
    foreach corner $::corners {
        dict set figures "setup WNS $corner" [worst_slack -corner $corner -max]
        dict set figures "setup TNS $corner" [total_negative_slack -corner $corner -max]
        dict set figures "hold WNS $corner"  [worst_slack -corner $corner -min]
        dict set figures "hold TNS $corner"  [total_negative_slack -corner $corner -min]
    }
    dict for {name value} $figures {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            utl::error FLW 901 "No $name figure: the timer gave '$value'."
        }
    }
    dict set figures slew        [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout      [sta::max_fanout_violation_count]
    return $figures
}

proc worst_of {figures kind} {
    tcl::mathfunc::min {*}[lmap corner $::corners {dict get $figures "$kind WNS $corner"}]
}

proc limit_violations {figures} {
    expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc is_signal {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# name -> master and location of every cell but the fill
proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $cells
}

# net -> its pins, sorted
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {![is_signal $net]} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# net -> length, size and extent of its wire
proc net_wiring {} {
    set wiring {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {![is_signal $net] || $wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        dict set wiring [$net getName] [list [$wire getLength] [$wire length] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $wiring
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# On asap7 the router can stop on a pin of a net that the ECO left alone,
# when that pin has lost its access (DRT-1231). The wires of each net it
# names are removed as well and the route is run again.
proc route_changed_nets {arguments} {
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$round == 3 || [llength $pins] == 0} {
            error $message
        }
        foreach {line pin} $pins {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "The router names pin $pin, which the database does not hold."
            }
            destroy_wire [$iterm getNet]
            utl::info FLW 902 "Wires of [[$iterm getNet] getName] removed for the access to $pin."
        }
    }
}

# ------------------------------------------------------------------------------
# Placement regions
# ------------------------------------------------------------------------------

# Regions that only steered placement go before the repairs. The sign-off
# reads every region as a fence, whose members the tree, hold and repair
# buffers are not. A fence also kept the repair's buffers off the wires that
# cross it, which left slew misses of up to 90 ps on 110 um of unbuffered
# wire.
set dropped 0
foreach name [expr {[info exists ::env(ECO_DROP_REGIONS)] ? $::env(ECO_DROP_REGIONS) : {}}] {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        utl::error FLW 905 "No placement region $name to drop."
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr dropped
}
utl::info FLW 906 "Dropped $dropped placement regions."

# ------------------------------------------------------------------------------
# Figures of the routed layout
# ------------------------------------------------------------------------------

read_routed_layout
set before [timing_figures]
set clock_trim [expr {[info exists ::env(ECO_CLOCK_TRIM)] ? $::env(ECO_CLOCK_TRIM) : ""}]
set repairs_needed [expr {$clock_trim ne "" || [limit_violations $before] > 0 ||
                          [worst_of $before setup] < 0 || [worst_of $before hold] < 0}]

# ------------------------------------------------------------------------------
# Repairs, each only where its checks fail
# ------------------------------------------------------------------------------

set repairs {}
set added {}
set removed {}
set resized {}
set moved {}

if {$repairs_needed} {
    set cells_before  [cell_state]
    set pins_before   [net_pins]
    set wiring_before [net_wiring]

    set fill_masters {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} {
            dict set fill_masters [[$inst getMaster] getName] 1
        }
    }
    set fill_masters [lsort [dict keys $fill_masters]]

    remove_fillers
    global_route -start_incremental

    # Clock groups of the level first, since the repairs time against them
    if {$clock_trim ne ""} {
        source $clock_trim
        if {$::clock_trim::changes > 0} {
            lappend repairs clock
        }
    }

    # With a margin the limits are repaired whenever the stage repairs, since
    # the timer counts only the pins over the limit itself.
    if {[limit_violations [timing_figures]] > 0 || $limit_margin > 0} {
        lappend repairs design
        repair_design -slew_margin $limit_margin -cap_margin $limit_margin -verbose
    }

    # Once the stage repairs, setup and hold are repaired up to their
    # margins, since the wires of the changed nets take a few ps once routed.
    # At the top a setup slack of +2.3 ps before routing fell to -1.7 ps.
    if {[worst_of [timing_figures] setup] < $setup_margin} {
        lappend repairs setup
        repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    }
    if {[worst_of [timing_figures] hold] < $hold_margin} {
        lappend repairs hold
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    }

    # Legalize the new and resized cells. Every other cell is locked where it
    # stands, so that only their neighbourhoods need new wires.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Changed cells
    set cells_after [cell_state]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend added $name
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            lappend resized $name
        } elseif {$old ne $state} {
            lappend moved $name
        }
    }
    foreach name [dict keys $cells_before] {
        if {![dict exists $cells_after $name]} {
            lappend removed $name
        }
    }
}

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------

set changed [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
set touched {}
set ripped {}
set rerouted {}
set rerouted_clocks {}
set router_violations 0

if {$changed > 0} {
    foreach name [concat $added $resized $moved] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 907 "Changed cell $name is not in the database."
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [is_signal $net]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 908 "Changed net $name is not in the database."
        }
        if {[$net getWire] ne "NULL"} {
            destroy_wire $net
            lappend ripped $name
        }
    }

    global_route -end_incremental
    set drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
    route_changed_nets [list -output_drc $drc_report -verbose 1]
    set router_violations [drt::detailed_route_num_drvs]

    filler_placement $fill_masters
    global_connect
    check_placement -verbose

    dict for {name wiring} [net_wiring] {
        if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $wiring} {
            lappend rerouted $name
            if {[[$block findNet $name] getSigType] eq "CLOCK"} {
                lappend rerouted_clocks $name
            }
        }
    }

    read_routed_layout
    set after [timing_figures]
} elseif {$repairs_needed} {
    filler_placement $fill_masters
    global_connect
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set counts {slew capacitance fanout}
set report [open $::env(ECO_REPORT) w]
puts $report "ECO on [file tail $::env(ECO_INPUT)], saved as [file tail $::env(ECO_OUTPUT)]"
puts $report "Constraints [file tail $::env(ECO_SDC)], setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $report ""

if {$changed > 0} {
    puts $report [format "%-22s %10s %10s" Figure before after]
    dict for {name value} $before {
        set format [expr {$name in $counts ? "%-22s %10d %10d" : "%-22s %10.1f %10.1f"}]
        puts $report [format $format $name $value [dict get $after $name]]
    }
    puts $report ""
    puts $report "Repairs: [join $repairs {, }]"
    puts $report ""
    puts $report [format "%-22s %10s" Change count]
    puts $report [format "%-22s %10d" "cells added" [llength $added]]
    puts $report [format "%-22s %10d" "cells resized" [llength $resized]]
    puts $report [format "%-22s %10d" "cells removed" [llength $removed]]
    puts $report [format "%-22s %10d" "cells moved" [llength $moved]]
    puts $report [format "%-22s %10d" "nets ripped up" [llength $ripped]]
    puts $report [format "%-22s %10d" "nets rerouted" [llength $rerouted]]
    puts $report [format "%-22s %10d" "  of them clock nets" [llength $rerouted_clocks]]
    puts $report [format "%-22s %10d" "router violations" $router_violations]
} else {
    puts $report [format "%-22s %10s" Figure value]
    dict for {name value} $before {
        set format [expr {$name in $counts ? "%-22s %10d" : "%-22s %10.1f"}]
        puts $report [format $format $name $value]
    }
    puts $report ""
    if {$repairs_needed} {
        puts $report "The repairs changed no cell, so the database is copied as it is."
    } else {
        puts $report "Nothing violates at either corner, so nothing was changed and the database is copied as it is."
    }
}
puts $report ""
if {$clock_trim ne ""} {
    puts $report [join $::clock_trim::lines \n]
    puts $report ""
}
puts $report [format "%-22s %10d" "run time (s)" [expr {[clock seconds] - $started}]]
close $report

set changes [open [file rootname $::env(ECO_REPORT)]_changes.txt w]
foreach name $added {
    puts $changes "added    $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $resized {
    puts $changes "resized  $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]"
}
foreach name $removed {
    puts $changes "removed  $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $moved {
    puts $changes "moved    $name"
}
foreach name $rerouted {
    puts $changes "rerouted $name"
}
close $changes

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

# A layout that the router leaves with violations is kept apart, so that the
# final stage never takes it.
if {$changed == 0 && $dropped == 0} {
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    file mtime $::env(ECO_OUTPUT) [clock seconds]
} elseif {$router_violations > 0} {
    write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
    utl::error FLW 903 "The router left $router_violations violations after the ECO."
} else {
    write_db $::env(ECO_OUTPUT)
}
