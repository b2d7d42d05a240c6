# ==============================================================================
# report_clocks.tcl : top clock insertion, skew and taps at one corner
# ==============================================================================

source [file join [file dirname [info script]] clock_common.tcl]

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

set block  [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]
set partition_lib $::env(REPORT_PARTITION_LIB)
set insertion [::core_clock::partition_insertion $partition_lib]

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

proc line {label values} {
    lassign [summary $values] low mean high
    puts $::report [format "  %-22s %5d  %7.1f %7.1f %7.1f %7.1f" \
        $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc heading {title} {
    puts $::report $title
    puts $::report [format "  %-22s %5s  %7s %7s %7s %7s" "" sinks min mean max spread]
}

# Arrival of a link clock's own tree inside the partition, from its view
proc view_insertion {lib_file pin} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no $pin pin in $lib_file"
    }
    set rest [string range $text $start end]
    set pattern {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\("([^"]+)"}
    set next [string first "pin(" $rest 5]
    set body [string range $rest 0 [expr {$next < 0 ? "end" : $next}]]
    if {![regexp $pattern $body -> values]} {
        return 0.0
    }
    tcl::mathfunc::max {*}[split [string map {" " ""} $values] ,]
}

# ------------------------------------------------------------------------------
# Taps: ends of the trunk's branches
# ------------------------------------------------------------------------------

set taps {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_(.+)$} [$inst getName] -> tap]} {
        dict set taps $tap [::core_clock::arrival [$inst getName]/A]
    }
}
if {[dict size $taps] != 9} {
    error "found [dict size $taps] core_clk taps, not 9"
}
puts $report "core_clk taps, arrival at the end of each branch (ps)"
dict for {tap time} $taps {
    puts $report [format "  %-22s %7.1f" $tap $time]
}
foreach {class pattern} {partition ch? top {sram* sched egress regs}} {
    set times {}
    dict for {tap time} $taps {
        foreach glob $pattern {
            if {[string match $glob $tap]} {
                lappend times $time
            }
        }
    }
    lassign [summary $times] low mean high
    puts $report [format "  %-22s %7.1f" "spread, $class taps" [expr {$high - $low}]]
}
puts $report ""

# ------------------------------------------------------------------------------
# Sinks by group, and across the hierarchy
# ------------------------------------------------------------------------------

heading "core_clk arrivals by group (ps); a partition counts its view's [format %.1f $insertion] ps"
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(sram[01]|sched|egress|regs)(_port|_gates|_grant)?$} [$inst getName]]} {
        lappend roots [$inst getName]
    }
}

set all {}
set registers {}
foreach root [lsort $roots] {
    set times {}
    foreach sink [::core_clock::sinks_below [::core_clock::output_net [$block findInst $root]]] {
        set time [::core_clock::arrival [::core_clock::iterm_name $sink]]
        lappend times $time
        if {[::core_clock::is_register [$sink getInst]]} {
            dict set registers [[$sink getInst] getName] $time
        }
    }
    line $root $times
    lappend all {*}$times
}
foreach channel {0 1 2 3} {
    set time [expr {[::core_clock::arrival u_channel$channel/core_clk] + $insertion}]
    line u_channel$channel [list $time]
    lappend all $time
}
line "whole hierarchy" $all
puts $report ""

# ------------------------------------------------------------------------------
# Port registers against the mean of the top's registers
# ------------------------------------------------------------------------------

set mean [lindex [summary [dict values $registers]] 1]
puts $report [format "Port registers against the mean register arrival, %.1f ps" $mean]
set offsets {}
foreach entry [::core_clock::port_registers {crd reg egr} 1] {
    lassign $entry prefix inst
    set name [$inst getName]
    if {![dict exists $registers $name]} {
        error "port register $name is on no core_clk group"
    }
    dict lappend offsets $prefix [expr {[dict get $registers $name] - $mean}]
}
dict for {prefix values} $offsets {
    lassign [summary $values] low middle high
    puts $report [format "  %-22s %5d  %+7.1f %+7.1f" ${prefix}_ [llength $values] $low $high]
}
puts $report ""

# ------------------------------------------------------------------------------
# Link clocks: port to partition pin, and the partition's own tree
# ------------------------------------------------------------------------------

puts $report "Link clocks, insertion with the partition's own tree (ps)"
puts $report [format "  %-22s %7s %7s %7s" "" top view total]
foreach channel {0 1 2 3} {
    foreach {clock pin} {phy_clk phy_clk rd_clk0 rd_clk0 rd_clk1 rd_clk1} {
        set top [get_property [get_pins u_channel$channel/$pin] arrival_max_rise]
        set view [view_insertion $partition_lib $pin]
        puts $report [format "  %-22s %7.1f %7.1f %7.1f" ch${channel}_$clock $top $view [expr {$top + $view}]]
    }
    set forwarded [get_property [get_ports ch${channel}_cmd_clk] arrival_max_rise]
    puts $report [format "  %-22s %7s %7s %7.1f" ch${channel}_cmd_clk "" "" $forwarded]
}
close $report
