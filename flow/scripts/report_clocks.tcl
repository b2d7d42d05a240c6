# ==============================================================================
# report_clocks.tcl : clock insertion, skew and lane windows at one corner
# ==============================================================================

source [file join [file dirname [info script]] clock_trace.tcl]

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# Early and late arrival of rise and fall at a pin, launched by one edge of a
# clock, as {rise_early rise_late fall_early fall_late}; an edge that never
# arrives is left out of the list.
proc arrivals {pin clock {edge ^}} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set pattern [format {\(%s \%s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $edge]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "No arrival of $clock at [get_full_name $pin]."
    }
    return [list $rise_early $rise_late $fall_early $fall_late]
}

# A clock pin midway between early and late, so without the derates
proc mid_arrival {pin clock} {
    lassign [arrivals $pin $clock] early late
    if {$early eq "---" || $late eq "---"} {
        error "No rising $clock edge at [get_full_name $pin]."
    }
    return [expr {($early + $late) / 2.0}]
}

# Latest or earliest arrival at a data pin over both edges
proc worst {pin clock side} {
    set times {}
    foreach {early late} [arrivals $pin $clock] {
        set time [expr {$side eq "max" ? $late : $early}]
        if {$time ne "---"} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "No data arrival from $clock at [get_full_name $pin]."
    }
    return [tcl::mathfunc::$side {*}$times]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc line {label values limit} {
    lassign [summary $values] low mean high
    puts $::report [format "  %-34s %5d  %7.1f %7.1f %7.1f %7.1f   %s" \
        $label [llength $values] $low $mean $high [expr {$high - $low}] $limit]
}

# Instance names without the database's escapes, as keys
proc plain {name} {
    return [string map {\\ ""} $name]
}

# Register clock pins of a clock, by instance name
proc clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        dict set pins [plain [get_name [get_cells -of_objects $pin]]] $pin
    }
    if {[dict size $pins] == 0} {
        error "No register on $clock."
    }
    return $pins
}

puts $report "Clock arrivals at $::env(REPORT_CORNER), midway between early and late (ps)"
puts $report [format "  %-34s %5s  %7s %7s %7s %7s   %s" group pins min mean max spread limit]

# ------------------------------------------------------------------------------
# core_clk and its port registers
# ------------------------------------------------------------------------------

set core [clock_pins core_clk]
set core_times [lmap pin [dict values $core] {mid_arrival $pin core_clk}]
line core_clk $core_times "insertion 595, skew 80"
set core_mean [lindex [summary $core_times] 1]

set port_offsets {}
foreach pattern $::env(PORT_REGISTER_OUTPUTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            lassign [source_of_net [$bterm getNet]] kind register
            if {$kind ne "cell"} {
                error "Output [$bterm getName] does not come from a register."
            }
            dict set port_offsets [$register getName] 1
        }
    }
}
foreach pattern $::env(PORT_GATED_REGISTERS) {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set port_offsets [$inst getName] 1
        }
    }
}
set port_offsets [lmap name [dict keys $port_offsets] {
    expr {[mid_arrival [dict get $core [plain $name]] core_clk] - $core_mean}
}]
line "core port registers - mean" $port_offsets "within 20"

# ------------------------------------------------------------------------------
# phy_clk, its command flops and the forwarded cmd_clk
# ------------------------------------------------------------------------------

set phy [clock_pins phy_clk]
line phy_clk [lmap pin [dict values $phy] {mid_arrival $pin phy_clk}] "insertion 350"

set command_times {}
foreach port [get_ports cmd_link*] {
    lassign [source_of_net [[$block findBTerm [get_name $port]] getNet]] kind register
    lappend command_times [mid_arrival [dict get $phy [plain [$register getName]]] phy_clk]
}
line "command flops" $command_times "balanced"

set forwarded [mid_arrival [get_ports cmd_clk] cmd_clk]
puts $report [format "  %-34s %5d  %7.1f %7s %7s %7s   %s" "cmd_clk at its pin" 1 $forwarded "" "" "" \
    "insertion 350"]

# Data against the forwarded edge at the pins, late and early
set late_offsets {}
set early_offsets {}
lassign [arrivals [get_ports cmd_clk] cmd_clk] clock_early clock_late
foreach port [get_ports cmd_link*] {
    lappend late_offsets  [expr {[worst $port phy_clk max] - $clock_early}]
    lappend early_offsets [expr {[worst $port phy_clk min] - $clock_late}]
}
line "cmd_link late - cmd_clk early" $late_offsets "at most +100"
line "cmd_link early - cmd_clk late" $early_offsets "at least -100"

# ------------------------------------------------------------------------------
# Lane clocks: capture rows, the other branch, bit windows
# ------------------------------------------------------------------------------

foreach pattern $::env(LANE_CAPTURE_CELLS) clock $::env(LANE_CAPTURE_CLOCKS) {
    set pins [clock_pins $clock]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set flops [plain [$inst getName]] $inst
        }
    }
    set capture {}
    set others {}
    set windows {}
    dict for {name pin} $pins {
        set time [mid_arrival $pin $clock]
        if {![dict exists $flops $name]} {
            lappend others $time
            continue
        }
        lappend capture $time

        # Pin-to-D delay of the bit, late and early
        set data [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == D"]
        set port [get_ports [port_behind [[dict get $flops $name] findITerm D]]]
        set late  [expr {[worst $data $clock max] - [worst $port $clock max]}]
        set early [expr {[worst $data $clock min] - [worst $port $clock min]}]
        lappend windows [expr {$time - ($late + $early) / 2.0}]
    }
    line "$clock capture flops" $capture "spread 25, insertion 150"
    line "$clock other sinks" $others "insertion 150"
    puts $report [format "  %-34s %5s  %7.1f   %s" "$clock branch means apart" "" \
        [expr {[lindex [summary $others] 1] - [lindex [summary $capture] 1]}] "within 30"]
    line "$clock insertion - pin to D" $windows "-100 to +150"
}

close $report
