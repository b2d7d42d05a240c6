# ==============================================================================
# functional_eco.tcl : new logic into a routed layout
# ==============================================================================

set started  [clock seconds]
set corners  {slow fast}
set platform $::env(FLOW_HOME)/platforms/asap7

source [file join [file dirname [info script]] clock_trace.tcl]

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
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

# ------------------------------------------------------------------------------
# State of the released layout
# ------------------------------------------------------------------------------

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc is_signal {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc cell_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $cells
}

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

proc total_wire_length {} {
    set length 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[is_signal $net] && $wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    return $length
}

set cells_before  [cell_state]
set pins_before   [net_pins]
set wiring_before [net_wiring]
set length_before [total_wire_length]

set fill_masters {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        dict set fill_masters [[$inst getMaster] getName] 1
    }
}
set fill_masters [lsort [dict keys $fill_masters]]

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch commands
# ------------------------------------------------------------------------------

# The layout keeps the brackets of bus bits in names escaped, as DEF does.
proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
    string map {\\[ [ \\] ]} $name
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 921 "The patch names net $name, which the layout does not hold."
    }
    return $net
}

proc connect_pins {inst connections} {
    foreach {pin name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 922 "[[$inst getMaster] getName] has no pin $pin."
        }
        $iterm connect [find_net $name]
    }
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        utl::error FLW 923 "New net $name is already in the layout."
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {master name connections} {
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        utl::error FLW 924 "No cell $master in the libraries."
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
    connect_pins $inst $connections
    lappend ::new_cells $inst
}

# New registers take the scan flop of their size, as the floorplan's swap
# does. Clock, scan enable and scan input are joined once they are placed.
proc eco_register {master name connections source} {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size flavour]} {
        utl::error FLW 925 "Register $name is a $master, which has no scan flop."
    }
    eco_cell SDF${edge}x${size}_$flavour [layout_name $name] $connections
    lappend ::new_registers [list [lindex $::new_cells end] $source]
}

proc eco_clock_peers {source names} {
    set ::clock_peers($source) [lmap name $names {[ord::get_db_block] findInst [layout_name $name]}]
    foreach inst $::clock_peers($source) name $names {
        if {$inst eq "NULL"} {
            utl::error FLW 942 "Clock peer $name is not in the layout."
        }
    }
}

proc eco_reconnect {instance pin name} {
    set inst [[ord::get_db_block] findInst [layout_name $instance]]
    if {$inst eq "NULL"} {
        utl::error FLW 926 "The patch names cell $instance, which the layout does not hold."
    }
    set iterm [$inst findITerm $pin]
    lappend ::released_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_net $name]
    lappend ::reconnected "$instance/$pin"
}

proc eco_reconnect_port {port name} {
    utl::error FLW 927 "The patch changes output port $port, which this stage does not do."
}

proc eco_output {port name} {
    lappend ::new_ports [list $port $name]
}

# Chains of the level, traced from each scan input through buffers to its
# scan output, as the stitching reports them
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $cell
                continue
            }
            set outputs [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set inputs  [lmap pin [$cell getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [$cell findITerm CLK] eq "NULL" &&
                ![$cell isBlock] && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

proc scan_chain_lengths {} {
    set lengths {}
    for {set chain 0} {$chain < $::env(ECO_SCAN_CHAINS)} {incr chain} {
        set bterm [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} {
            utl::error FLW 938 "No scan input $chain."
        }
        set next [scan_successors [$bterm getNet]]
        set count 0
        set clock ""
        while {[llength $next] == 1} {
            set flop [lindex $next 0]
            if {$clock eq ""} {
                set clock [clock_port_of $flop]
            }
            incr count
            if {$count > 100000} {
                utl::error FLW 939 "Scan chain $chain does not end."
            }
            set next [scan_successors [[$flop findITerm QN] getNet]]
        }
        if {[llength $next] > 1} {
            utl::error FLW 940 "Scan chain $chain forks after $count flops."
        }
        lappend lengths [list $chain $clock $count]
    }
    return $lengths
}

set released_chains [scan_chain_lengths]

set new_cells      {}
set new_registers  {}
set new_ports      {}
set released_nets  {}
set reconnected    {}
source $::env(ECO_PATCH)

# ------------------------------------------------------------------------------
# New output ports
# ------------------------------------------------------------------------------

# Each new pin stands on the track halfway between the pin that
# ECO_PORT_AFTER names and the next pin above it on the same edge, on the
# same layer and with the same shape. Its buffer is the flow's port buffer.
set port_buffer [$db findMaster $::env(ECO_PORT_BUFFER)]
foreach entry $new_ports {
    lassign $entry port name
    set anchor [$block findBTerm $::env(ECO_PORT_AFTER)]
    set anchor_pin [lindex [$anchor getBPins] 0]
    set anchor_box [lindex [$anchor_pin getBoxes] 0]
    set layer [$anchor_box getTechLayer]
    set x [$anchor_box xCenter]
    set y [$anchor_box yCenter]

    set above ""
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xCenter] == $x && [$box yCenter] > $y &&
                    ($above eq "" || [$box yCenter] < $above)} {
                    set above [$box yCenter]
                }
            }
        }
    }
    if {$above eq ""} {
        utl::error FLW 928 "No pin above [$anchor getName] on its edge."
    }
    set pitch [$layer getPitchY]
    set offset [expr {$y % $pitch}]
    set new_y [expr {(($y + $above) / 2 - $offset) / $pitch * $pitch + $offset}]
    if {$new_y <= $y || $new_y >= $above} {
        utl::error FLW 929 "No free track between [$anchor getName] and the pin above it."
    }

    set port_net [odb::dbNet_create $block $port]
    set bterm [odb::dbBTerm_create $port_net $port]
    $bterm setIoType OUTPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    set half_width  [expr {([$anchor_box xMax] - [$anchor_box xMin]) / 2}]
    set half_height [expr {([$anchor_box yMax] - [$anchor_box yMin]) / 2}]
    odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {$new_y - $half_height}] \
        [expr {$x + $half_width}] [expr {$new_y + $half_height}]
    $bpin setPlacementStatus [$anchor_pin getPlacementStatus]

    set buffer [odb::dbInst_create $block $port_buffer output_$port]
    [$buffer findITerm A] connect [find_net $name]
    [$buffer findITerm Y] connect $port_net
    lappend new_cells $buffer
    utl::info FLW 930 "Port $port placed on [$layer getName] at ([expr {$x / double($dbu)}], [expr {$new_y / double($dbu)}]) um."
}

# ------------------------------------------------------------------------------
# Logic that the changed connections left without loads
# ------------------------------------------------------------------------------

set removed_logic {}
while {[llength $released_nets]} {
    set net [$block findNet [lindex $released_nets 0]]
    set released_nets [lrange $released_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        } else {
            set driver [$iterm getInst]
        }
    }
    if {$loaded || $driver eq "" || [$driver isBlock] || [$driver findITerm CLK] ne "NULL"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend released_nets [[$iterm getNet] getName]
        }
    }
    lappend removed_logic [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
utl::info FLW 931 "Removed [llength $removed_logic] cells that drove only the replaced logic."

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# A new register stands at the mean of the released registers that the
# level's anchors name, or else of the released cells of its own scope. Each
# new logic cell then stands at the mean of the pins that it drives, so that
# a cone sits beside the register that it feeds and only its few inputs run
# far. Twenty rounds settle chains of new cells.
source $::env(ECO_ANCHORS)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc mean {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set released_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isBlock] && ![is_filler $inst]} {
        lappend released_cells $inst
    }
}

array set estimate {}
set new_register_cells [lmap entry $new_registers {lindex $entry 0}]
foreach inst $new_register_cells {
    set name [$inst getName]
    set patterns [eco_anchor $name]
    if {![llength $patterns]} {
        set patterns [list "[string range $name 0 [string last . $name]]*"]
    }
    set points {}
    foreach cell $released_cells {
        foreach pattern $patterns {
            if {[string match $pattern [plain_name [$cell getName]]]} {
                lappend points [centre $cell]
                break
            }
        }
    }
    if {![llength $points]} {
        utl::error FLW 936 "No released cell matches the anchors of $name: $patterns."
    }
    set estimate($inst) [mean $points]
    set anchored($inst) 1
}

proc pin_location {iterm} {
    set inst [$iterm getInst]
    if {[info exists ::estimate($inst)]} {
        return $::estimate($inst)
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    return [centre $inst]
}

proc net_points {net inst direction} {
    set points {}
    foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
            continue
        }
        if {($direction eq "loads" && [$other isInputSignal]) ||
            ($direction eq "drivers" && [$other isOutputSignal])} {
            set location [pin_location $other]
            if {$location ne {}} {
                lappend points $location
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    return $points
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        if {[info exists anchored($inst)]} {
            continue
        }
        set loads {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![is_signal $net]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend loads {*}[net_points $net $inst loads]
            } else {
                lappend drivers {*}[net_points $net $inst drivers]
            }
        }
        if {[llength $loads]} {
            set estimate($inst) [mean $loads]
        } elseif {[llength $drivers]} {
            set estimate($inst) [mean $drivers]
        }
    }
}
foreach inst $new_cells {
    if {![info exists estimate($inst)]} {
        utl::error FLW 937 "New cell [$inst getName] connects to nothing placed."
    }
    lassign $estimate($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}
array unset estimate

# ------------------------------------------------------------------------------
# Procedures of both rounds
# ------------------------------------------------------------------------------

# Legalization moves only the cells that the layout did not hold before the
# change and those that the repair resized. Every other released cell is
# locked where it stands.
proc legalize_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name] &&
            [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    check_placement -verbose
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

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
            utl::info FLW 934 "Wires of [[$iterm getNet] getName] removed for the access to $pin."
        }
    }
}

# The wires of every net whose pins changed since the round began are
# removed and routed again, and the fill returns.
proc route_round {name pins_at_start cells_at_start} {
    set block [ord::get_db_block]
    set ripped 0
    set changed_nets {}
    dict for {net_name pins} [net_pins] {
        if {![dict exists $pins_at_start $net_name] || [dict get $pins_at_start $net_name] ne $pins} {
            dict set changed_nets $net_name 1
        }
    }
    # A resized or moved cell keeps its nets, whose wires then miss its pins
    foreach inst [$block getInsts] {
        set cell_name [$inst getName]
        if {[dict exists $cells_at_start $cell_name] &&
            [dict get $cells_at_start $cell_name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [is_signal [$iterm getNet]]} {
                    dict set changed_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach net_name [dict keys $changed_nets] {
        dict set ::touched_nets $net_name 1
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            destroy_wire $net
            incr ripped
        }
    }
    # The router would otherwise also move released wires far from the new
    # ones, the clock trunk's among them, and their delays with them. A
    # routed net that the round left alone is held as a special net while it
    # routes, unless its wires come within 10 um of a cell that the round
    # added, resized or moved, where the new
    # cells need the tracks. A held wire that the router still names in a
    # violation is let go and routed again.
    set bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set columns [expr {[$die xMax] / $bin + 2}]
    set rows    [expr {[$die yMax] / $bin + 2}]
    array unset near
    foreach inst [$block getInsts] {
        set cell_name [$inst getName]
        if {[is_filler $inst] || ([dict exists $cells_at_start $cell_name] &&
            [dict get $cells_at_start $cell_name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]])} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {[$box xCenter] / $bin + 1}]
        set row    [expr {[$box yCenter] / $bin + 1}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set near([expr {$column + $dx}],[expr {$row + $dy}]) 1
            }
        }
    }
    # Sums of the marked bins, for a box test in constant time
    for {set column 0} {$column <= $columns} {incr column} {
        for {set row 0} {$row <= $rows} {incr row} {
            set marked [info exists near($column,$row)]
            set left  [expr {$column > 0 ? $sum([expr {$column - 1}],$row) : 0}]
            set below [expr {$row > 0 ? $sum($column,[expr {$row - 1}]) : 0}]
            set corner [expr {$column > 0 && $row > 0 ? $sum([expr {$column - 1}],[expr {$row - 1}]) : 0}]
            set sum($column,$row) [expr {$marked + $left + $below - $corner}]
        }
    }
    set held_nets_routing {}
    foreach net [$block getNets] {
        if {![is_signal $net] || [$net getWire] eq "NULL"} {
            continue
        }
        set box [[$net getWire] getBBox]
        set x0 [expr {[$box xMin] / $bin + 1}]
        set y0 [expr {[$box yMin] / $bin + 1}]
        set x1 [expr {min([$box xMax] / $bin + 1, $columns)}]
        set y1 [expr {min([$box yMax] / $bin + 1, $rows)}]
        set count [expr {$sum($x1,$y1) - $sum([expr {$x0 - 1}],$y1) - $sum($x1,[expr {$y0 - 1}]) +
                         $sum([expr {$x0 - 1}],[expr {$y0 - 1}])}]
        if {$count == 0} {
            $net setSpecial
            dict set held_nets_routing [$net getName] $net
        }
    }
    array unset sum
    global_route -end_incremental
    set drc_report [file rootname $::env(ECO_REPORT)]_${name}_drc.rpt
    set released_held 0
    for {set pass 1} {1} {incr pass} {
        route_changed_nets [list -output_drc $drc_report -verbose 1]
        set violations [drt::detailed_route_num_drvs]
        # Held nets that a violation names, or else those whose wires pass
        # within 1 um of it
        set named {}
        if {$violations > 0 && $pass < 4} {
            set report [open $drc_report]
            set text [read $report]
            close $report
            foreach net_name [regexp -all -inline {net:(\S+)} $text] {
                if {[string match net:* $net_name]} {
                    continue
                }
                if {[dict exists $held_nets_routing $net_name]} {
                    dict set named $net_name 1
                }
            }
            if {![dict size $named]} {
                set margin [$block getDbUnitsPerMicron]
                set scale  [$block getDbUnitsPerMicron]
                foreach {match x0 y0 x1 y1} [regexp -all -inline \
                        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
                    set box [list [expr {round($x0 * $scale) - $margin}] [expr {round($y0 * $scale) - $margin}] \
                                  [expr {round($x1 * $scale) + $margin}] [expr {round($y1 * $scale) + $margin}]]
                    dict for {net_name net} $held_nets_routing {
                        set wire_box [[$net getWire] getBBox]
                        if {[$wire_box xMin] <= [lindex $box 2] && [$wire_box xMax] >= [lindex $box 0] &&
                            [$wire_box yMin] <= [lindex $box 3] && [$wire_box yMax] >= [lindex $box 1]} {
                            dict set named $net_name 1
                        }
                    }
                }
            }
        }
        # Nets of the round that the router could not part are routed again
        # from scratch.
        if {![dict size $named] && $violations > 0 && $pass < 4} {
            set again 0
            foreach net_name [regexp -all -inline {net:(\S+)} $text] {
                set net [$block findNet [string range $net_name 4 end]]
                if {![string match net:* $net_name] || $net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                destroy_wire $net
                incr again
            }
            if {$again} {
                utl::info FLW 949 "Pass $pass: wires of $again nets in violations routed again."
                continue
            }
        }
        if {![dict size $named]} {
            break
        }
        foreach net_name [dict keys $named] {
            set net [dict get $held_nets_routing $net_name]
            $net clearSpecial
            destroy_wire $net
            dict unset held_nets_routing $net_name
            incr released_held
        }
        utl::info FLW 946 "Pass $pass: [dict size $named] held nets let go for routing."
    }
    dict for {net_name net} $held_nets_routing {
        $net clearSpecial
    }
    utl::info FLW 945 "The $name round held [dict size $held_nets_routing] nets and let $released_held go."
    filler_placement $::fill_masters
    global_connect
    check_placement -verbose
    if {$violations > 0} {
        write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
        utl::error FLW 935 "The router left $violations violations in the $name round, listed in [file tail $drc_report]."
    }
    return $ripped
}

proc routed_timing {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    foreach corner $::corners {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]

    set figures {}
    foreach corner $::corners {
        dict set figures "setup WNS $corner" [worst_slack -corner $corner -max]
        dict set figures "hold WNS $corner"  [worst_slack -corner $corner -min]
    }
    dict for {name value} $figures {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            utl::error FLW 943 "No $name figure: the timer gave '$value'."
        }
    }
    dict set figures slew        [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout      [sta::max_fanout_violation_count]
    return $figures
}

proc distance {first second} {
    set a [$first getBBox]
    set b [$second getBBox]
    expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        if {$candidate eq $inst || [$candidate findITerm SI] eq "NULL"} {
            continue
        }
        set d [distance $inst $candidate]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

proc worst_of {figures kind} {
    tcl::mathfunc::min {*}[lmap corner $::corners {dict get $figures "$kind WNS $corner"}]
}

# ------------------------------------------------------------------------------
# First round: the patch placed and routed
# ------------------------------------------------------------------------------

set touched_nets {}
legalize_new_cells

# Once the new cells are legal, each new register takes the clock leaf of
# the nearest register on its own clock source, and enters the scan chain just ahead of that register, whose
# chain is of the same clock. A register that feeds an output port feeds the
# chain through a buffer of its own, as the stitching does.
set tap_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chained {}
foreach entry $new_registers {
    lassign $entry inst source
    if {![info exists clock_peers($source)]} {
        utl::error FLW 932 "No clock peers for [$inst getName] on $source."
    }
    set peer [nearest $inst $clock_peers($source)]
    if {$peer eq ""} {
        utl::error FLW 933 "No scan register on $source near [$inst getName]."
    }
    [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$peer findITerm SE] getNet]

    set scan_in [$peer findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $chain_net

    set output [[$inst findITerm QN] getNet]
    set feeds_port 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] in [lmap item $new_ports {string cat output_ [lindex $item 0]}]} {
            set feeds_port 1
        }
    }
    if {$feeds_port} {
        set tap [odb::dbInst_create $block $tap_buffer scan_tap_eco_[llength $chained]]
        set tap_net [odb::dbNet_create $block scan_tap_eco_[llength $chained]_y]
        [$tap findITerm A] connect $output
        [$tap findITerm Y] connect $tap_net
        set box [$inst getBBox]
        $tap setLocation [$box xMax] [$box yMin]
        $tap setPlacementStatus PLACED
        lappend new_cells $tap
        $scan_in connect $tap_net
    } else {
        $scan_in connect $output
    }
    lappend chained "[$inst getName] ahead of [$peer getName]"
}

foreach entry $released_chains {
    lassign $entry chain clock count
    utl::info FLW 941 "Released scan chain $chain on $clock: $count flops."
}
foreach entry [scan_chain_lengths] {
    lassign $entry chain clock count
    utl::info FLW 564 "Scan chain $chain on $clock: $count flops."
}

legalize_new_cells
set ripped [route_round patch $pins_before $cells_before]
set patch_figures [routed_timing]
write_sdc $::env(ECO_SDC_OUTPUT)

# ------------------------------------------------------------------------------
# Second round: repairs on the new logic
# ------------------------------------------------------------------------------

# The repairs act only where the patch changed the layout. Every released
# net whose pins the patch left alone is kept as it is, and so is every
# released cell but those on the changed nets, which may be resized for the
# loads that the patch gave them or take a hold buffer at their pins. The
# margins are the level's ECO margins, since the wires of the repaired nets
# take a few ps once routed.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set limit_margin $::env(ECO_LIMIT_MARGIN)
set repairs {}
set repair_figures $patch_figures

# A round repairs to the margins. Further rounds, up to three in all, follow
# only while a limit or a slack is still missed once the repairs are routed.
proc limit_misses {figures} {
    expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}
}

for {set round 1} {$round <= 3} {incr round} {
    set aims [expr {$round == 1 ? [list $setup_margin $hold_margin] : {0.0 0.0}}]
    lassign $aims setup_aim hold_aim
    if {[limit_misses $repair_figures] == 0 && [worst_of $repair_figures setup] >= $setup_aim &&
        [worst_of $repair_figures hold] >= $hold_aim} {
        break
    }
    set pins_repair  [net_pins]
    set cells_repair [cell_state]
    remove_fillers
    global_route -start_incremental
    set held_nets {}
    set held_cells {}
    foreach net [$block getNets] {
        if {[is_signal $net] && [dict exists $pins_before [$net getName]] &&
            ![dict exists $touched_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [is_filler $inst]} {
            continue
        }
        set on_changed 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [dict exists $touched_nets [[$iterm getNet] getName]]} {
                set on_changed 1
            }
        }
        if {!$on_changed} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    utl::info FLW 944 "Repair round $round holds [llength $held_nets] released nets and [llength $held_cells] released cells as they are."

    if {[limit_misses $repair_figures] > 0} {
        lappend repairs "design ($round)"
        repair_design -slew_margin $limit_margin -cap_margin $limit_margin -verbose
    }
    if {[worst_of $repair_figures setup] < $setup_aim} {
        lappend repairs "setup ($round)"
        repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    }
    if {[worst_of $repair_figures hold] < $hold_aim} {
        lappend repairs "hold ($round)"
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    }
    legalize_new_cells
    incr ripped [route_round repair$round $pins_repair $cells_repair]

    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    set repair_figures [routed_timing]
    dict for {net_name pins} [net_pins] {
        if {![dict exists $pins_repair $net_name] || [dict get $pins_repair $net_name] ne $pins} {
            dict set touched_nets $net_name 1
        }
    }
}
# The change loads the released clock tree and couples into it, so released
# paths that met setup with a few ps can lose them. The last round may
# therefore resize released cells on paths under the setup margin. Their
# nets stay as they are, so it inserts no buffer on a released net.
if {[worst_of $repair_figures setup] < $setup_margin} {
    set pins_repair  [net_pins]
    set cells_repair [cell_state]
    remove_fillers
    global_route -start_incremental
    set held_nets {}
    foreach net [$block getNets] {
        if {[is_signal $net] && [dict exists $pins_before [$net getName]] &&
            ![dict exists $touched_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    utl::info FLW 950 "Released paths under the setup margin may be resized; [llength $held_nets] released nets are held."
    lappend repairs "released setup"
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    legalize_new_cells
    incr ripped [route_round released $pins_repair $cells_repair]
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    set repair_figures [routed_timing]
}
set figures $repair_figures

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set cells_after [cell_state]
set added {}
set resized {}
set moved {}
set removed {}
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
set rerouted {}
dict for {name wiring} [net_wiring] {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $wiring} {
        lappend rerouted $name
    }
}
set length_after [total_wire_length]

set report [open $::env(ECO_REPORT) w]
puts $report "Functional ECO on [file tail $::env(ECO_INPUT)] with [file tail $::env(ECO_PATCH)]"
puts $report ""
puts $report [format "%-24s %10s" Change count]
puts $report [format "%-24s %10d" "cells added" [llength $added]]
puts $report [format "%-24s %10d" "  of them registers" [llength $new_registers]]
puts $report [format "%-24s %10d" "cells resized" [llength $resized]]
puts $report [format "%-24s %10d" "cells removed" [llength $removed]]
puts $report [format "%-24s %10d" "cells moved" [llength $moved]]
puts $report [format "%-24s %10d" "connections changed" [llength $reconnected]]
puts $report [format "%-24s %10d" "ports added" [llength $new_ports]]
puts $report [format "%-24s %10d" "nets ripped up" $ripped]
puts $report [format "%-24s %10d" "nets rerouted" [llength $rerouted]]
puts $report [format "%-24s %10.1f" "wire length before (um)" [expr {$length_before / double($dbu)}]]
puts $report [format "%-24s %10.1f" "wire length after (um)" [expr {$length_after / double($dbu)}]]
puts $report ""
puts $report [format "%-24s %10s %10s" Figure patch repaired]
dict for {name value} $patch_figures {
    set format [expr {$name in {slew capacitance fanout} ? "%-24s %10d %10d" : "%-24s %10.1f %10.1f"}]
    puts $report [format $format $name $value [dict get $repair_figures $name]]
}
puts $report ""
puts $report "Repairs: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"
puts $report ""
puts $report [format "%-24s %10d" "run time (s)" [expr {[clock seconds] - $started}]]
close $report

set changes [open [file rootname $::env(ECO_REPORT)]_changes.txt w]
foreach name $added {
    puts $changes "added    $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $removed {
    puts $changes "removed  $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $resized {
    puts $changes "resized  $name"
}
foreach name $moved {
    puts $changes "moved    $name"
}
foreach line $reconnected {
    puts $changes "rewired  $line"
}
foreach line $chained {
    puts $changes "chained  $line"
}
foreach name $rerouted {
    puts $changes "rerouted $name"
}
close $changes

write_db $::env(ECO_OUTPUT)
