# ==============================================================================
# measure_clocks.tcl : clock insertion, skew and port register offsets
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] measure_design.tcl]

# ------------------------------------------------------------------------------
# Limits (ps)
# ------------------------------------------------------------------------------

set core_insertion_max   595
set core_skew_max        100
set block_skew_max       80
set link_insertion_max   350
set command_window       100
set core_offset_max      47
set link_offset_max      62
set offset_plan          20

set report [required MEASURE_REPORT]
file mkdir [file dirname $report]
set out [open $report w]

# Skew is judged on arrivals without derates.
unset_timing_derate

# ------------------------------------------------------------------------------
# Sinks of every clock that has registers
# ------------------------------------------------------------------------------

set sinks {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set found [clock_sinks $clock]
    if {[dict size $found] > 0} {
        dict set sinks $clock $found
    }
}
if {![dict exists $sinks core_clk]} {
    cannot_measure "core_clk reaches no register"
}

# Mean flop arrival at one level
proc level_mean {clock level} {
    set middles {}
    dict for {pin entry} [dict get $::sinks $clock] {
        lassign $entry pin_level kind middle late
        if {$pin_level eq $level && $kind eq "flop"} {
            lappend middles $middle
        }
    }
    if {[llength $middles] == 0} {
        return {}
    }
    return [lindex [spread $middles] 2]
}

# ------------------------------------------------------------------------------
# core_clk insertion and skew
# ------------------------------------------------------------------------------

set middles {}
set lates {}
set by_level {}
set kinds {flop 0 macro 0}
dict for {pin entry} [dict get $sinks core_clk] {
    lassign $entry level kind middle late
    lappend middles $middle
    lappend lates $late
    dict lappend by_level $level $middle
    dict incr kinds $kind
}
lassign [spread $lates] - insertion
lassign [spread $middles] low high
verdict [expr {$insertion <= $core_insertion_max}] "core_clk insertion $corner" \
    [format "%6.1f ps, limit %d, %d flops and %d macro pins" $insertion $core_insertion_max \
         [dict get $kinds flop] [dict get $kinds macro]]

# A partition alone keeps to its own limit.
if {[llength $blocks] > 0} {
    verdict [expr {$high - $low <= $core_skew_max}] "core_clk skew hierarchy $corner" \
        [format "%6.1f ps, limit %d, arrivals %.1f to %.1f" [expr {$high - $low}] $core_skew_max $low $high]
}
foreach level [lsort [dict keys $by_level]] {
    lassign [spread [dict get $by_level $level]] low high mean
    set figures [format "%6.1f ps, arrivals %.1f to %.1f, mean %.1f" [expr {$high - $low}] $low $high $mean]
    if {$level in $blocks || [llength $blocks] == 0} {
        verdict [expr {$high - $low <= $block_skew_max}] "core_clk skew $level $corner" "$figures, limit $block_skew_max"
    } else {
        puts $out [format "info  %-34s %s" "core_clk skew $level $corner" $figures]
    }
}

# ------------------------------------------------------------------------------
# phy_clk insertion
# ------------------------------------------------------------------------------

foreach clock [lsort [dict keys $sinks]] {
    if {![string match *phy_clk $clock]} {
        continue
    }
    set lates {}
    set middles {}
    dict for {pin entry} [dict get $sinks $clock] {
        lappend lates [lindex $entry 3]
        lappend middles [lindex $entry 2]
    }
    lassign [spread $lates] - insertion
    lassign [spread $middles] low high
    verdict [expr {$insertion <= $link_insertion_max}] "$clock insertion $corner" \
        [format "%6.1f ps, limit %d, skew %.1f ps over %d flops" $insertion $link_insertion_max \
             [expr {$high - $low}] [llength $lates]]
}

# ------------------------------------------------------------------------------
# cmd_clk insertion and the command pins against it
# ------------------------------------------------------------------------------

set command_clocks {}
foreach object [all_clocks] {
    if {[string match *cmd_clk [get_name $object]]} {
        lappend command_clocks [get_name $object]
    }
}
set command_clocks [lsort $command_clocks]
if {[llength $command_clocks] == 0} {
    cannot_measure "no forwarded command clock"
}

puts $out "\nCommand pins against the forwarded clock at the pins (ps)"
puts $out [format "  %-22s %9s %9s %9s %9s" pin clock early late window]
foreach clock $command_clocks {
    set prefix [string range $clock 0 end-7]
    set clock_port [get_ports -quiet ${prefix}cmd_clk]
    if {$clock_port eq ""} {
        cannot_measure "no port ${prefix}cmd_clk for $clock"
    }
    lassign [edge_arrival $clock_port $clock] transition early late
    if {$late eq ""} {
        cannot_measure "no arrival of $clock at its port"
    }
    set clock_time [expr {($early + $late) / 2.0}]
    verdict [expr {$late <= $link_insertion_max}] "$clock insertion $corner" \
        [format "%6.1f ps, limit %d" $late $link_insertion_max]

    set command_pins [get_ports -quiet ${prefix}cmd_link*]
    if {[llength $command_pins] == 0} {
        cannot_measure "no command pins ${prefix}cmd_link*"
    }
    set leads {}
    set lags {}
    foreach port $command_pins {
        lassign [data_arrival $port ${prefix}phy_clk] data_early data_late
        set lead [expr {$data_early - $clock_time}]
        set lag  [expr {$data_late - $clock_time}]
        lappend leads $lead
        lappend lags $lag
        puts $out [format "  %-22s %9.1f %9.1f %9.1f %+6.1f/%+6.1f" [get_full_name $port] $clock_time \
                       $data_early $data_late $lead $lag]
    }
    set lead [tcl::mathfunc::min {*}$leads]
    set lag  [tcl::mathfunc::max {*}$lags]
    verdict [expr {$lead >= -$command_window && $lag <= $command_window}] "${prefix}cmd_link skew $corner" \
        [format "%+6.1f to %+6.1f ps of the clock edge, limit +-%d, %d pins" $lead $lag $command_window \
             [llength $command_pins]]
}

# ------------------------------------------------------------------------------
# Port registers against their clock's mean arrival
# ------------------------------------------------------------------------------

# Top ports, then block pins
set groups {}
foreach pattern [required MEASURE_TOP_PORTS] {
    lappend groups [required MEASURE_TOP] $pattern [get_ports -quiet $pattern]
}
foreach block $blocks {
    foreach pattern [required MEASURE_BLOCK_PORTS] {
        lappend groups $block $pattern [get_pins -quiet $block/$pattern]
    }
}

puts $out "\nPort registers against their clock's mean flop arrival at their level (ps)"
puts $out [format "  %-12s %-12s %-14s %9s %9s  %s" level ports clock arrival offset register]
foreach {level pattern objects} $groups {
    if {[llength $objects] == 0} {
        cannot_measure "no port matches $pattern at $level"
    }
    set registers {}
    foreach object $objects {
        if {[get_property $object direction] eq "input"} {
            foreach pin [registers_after $object] {
                dict set registers [get_full_name [get_property $pin instance]] 1
            }
        } else {
            set register [register_before $object]
            if {$register ne ""} {
                dict set registers [get_full_name $register] 1
            }
        }
    }
    if {[dict size $registers] == 0} {
        verdict 0 "port registers $level $pattern $corner" "no register straight at these ports"
        continue
    }

    set worst 0.0
    set over_plan 0
    set limit $core_offset_max
    foreach name [lsort [dict keys $registers]] {
        set pin [get_full_name [clock_pin_of [get_cells [exact $name]]]]
        set clocks [lmap reaching [get_property [get_pins [exact $pin]] clocks] {get_name $reaching}]
        if {[llength $clocks] != 1 || ![dict exists $sinks [lindex $clocks 0] $pin]} {
            cannot_measure "$pin is no sink of one clock: {$clocks}"
        }
        set clock [lindex $clocks 0]
        set mean [level_mean $clock [level_of $pin]]
        if {$mean eq ""} {
            cannot_measure "$clock has no flop at [level_of $pin]"
        }
        set middle [lindex [dict get $sinks $clock $pin] 2]
        set offset [expr {$middle - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
        if {abs($offset) > $offset_plan} {
            incr over_plan
        }
        if {$clock ne "core_clk"} {
            set limit $link_offset_max
        }
        puts $out [format "  %-12s %-12s %-14s %9.1f %+9.1f  %s" $level $pattern $clock $middle $offset $name]
    }
    verdict [expr {abs($worst) <= $limit}] "port registers $level $pattern $corner" \
        [format "worst %+6.1f ps, limit %d, %d of %d over the plan of %d" $worst $limit $over_plan \
             [dict size $registers] $offset_plan]
}

close $out
puts "Report: $report"
exit [expr {$misses > 0}]
