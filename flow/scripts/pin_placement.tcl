# ==============================================================================
# pin_placement.tcl : channel partition pins by edge and group
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set die_width  [expr {$die_right - $die_left}]

set layer $::env(PIN_LAYER_VERTICAL)

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            lappend found [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Pins of one group at an even pitch, centred on x
proc place_row {names centre pitch y layer} {
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -force_to_die_boundary \
            -location [list [expr {$start + $index * $pitch}] $y]
        incr index
    }
}

# ------------------------------------------------------------------------------
# Bottom edge: lane 0, command link, lane 1
# ------------------------------------------------------------------------------

# Each column of three capture flops (1.35 um wide, three rows) takes three
# lane pins, so a pitch of 0.5 um puts every bit over its flop. The forwarded
# read clock sits in the middle of its lane's pins.
set lane_pitch $::env(LANE_PIN_PITCH)

foreach lane {0 1} {
    set bits [port_names rl${lane}_*]
    set half [expr {[llength $bits] / 2}]
    set lane_pins($lane) [concat [lrange $bits 0 [expr {$half - 1}]] rd_clk$lane \
                              [lrange $bits $half end]]
}
set lane_width [expr {$lane_pitch * ([llength $lane_pins(0)] - 1)}]
if {$lane_width < 36.0} {
    utl::error FLW 501 "Lane pin group is $lane_width um wide, under 36 um."
}

# Lane groups stand at a sixth of the width from each side, the link between.
# Each keeps 4 um from the core's edge for the end caps and the read clock's
# buffers beside its capture rows.
set core_box  [$block getCoreArea]
set core_left  [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set edge_clearance 4.0
set lane_offset [expr {max($die_width / 6.0, $edge_clearance + $lane_width / 2.0)}]
set lane_centre(0) [expr {$core_left + $lane_offset}]
set lane_centre(1) [expr {$core_right - $lane_offset}]

place_row $lane_pins(0) $lane_centre(0) $lane_pitch $die_bottom $layer
place_row $lane_pins(1) $lane_centre(1) $lane_pitch $die_bottom $layer

set link_pins [concat phy_clk phy_rst_n [lreverse [port_names cmd_link*]] cmd_clk]
set link_room [expr {$lane_centre(1) - $lane_centre(0) - $lane_width - 4.0}]
set link_pitch [expr {min(0.4, $link_room / ([llength $link_pins] - 1))}]

place_row $link_pins [expr {($die_left + $die_right) / 2.0}] $link_pitch $die_bottom $layer

# ------------------------------------------------------------------------------
# Top edge: core side, core_clk at the centre
# ------------------------------------------------------------------------------

set core_pins [port_names {req_* ret0_* ret1_* stat_* scan_* core_rst_n}]
set middle [expr {[llength $core_pins] / 2}]
set core_pins [linsert $core_pins $middle core_clk]

set top_margin 3.0
set top_pitch [expr {($die_width - 2 * $top_margin) / ([llength $core_pins] - 1)}]

place_row $core_pins [expr {($die_left + $die_right) / 2.0}] $top_pitch $die_top $layer

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set placed [concat $lane_pins(0) $lane_pins(1) $link_pins $core_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $placed} {
        utl::error FLW 503 "Port [$bterm getName] has no place on an edge."
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    utl::error FLW 504 "A port is named in two pin groups."
}
