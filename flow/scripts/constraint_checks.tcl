# ==============================================================================
# constraint_checks.tcl : constraints that must stop the flow
# ==============================================================================

# Object queries fail where a pattern matches nothing, unless given -quiet.
proc strict_queries {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::lenient_$command] ne ""} {
            continue
        }
        rename ::$command ::lenient_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args} {
                return [uplevel 1 [list ::lenient_COMMAND {*}$args]]
            }
            set patterns {}
            set options {}
            foreach word $args {
                if {[string index $word 0] eq "-"} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            foreach pattern $patterns {
                if {[llength [uplevel 1 [list ::lenient_COMMAND -quiet {*}$options $pattern]]] == 0} {
                    error "COMMAND: '$pattern' matches nothing"
                }
            }
            return [uplevel 1 [list ::lenient_COMMAND {*}$args]]
        }]
    }
}

# check_setup finds nothing. Inputs without a delay are exactly those that the
# constraints bound by a maximum delay alone, and a forwarded clock's own
# output port, which carries no data, is left out.
proc require_clean_setup {report async_inputs} {
    set forwarded {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property -quiet $source direction] eq "output"} {
                lappend forwarded [get_full_name $source]
            }
        }
    }

    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        -generated_clocks -no_output_delay > $report
    check_setup -verbose -no_input_delay > $report.inputs

    set findings {}
    foreach {file allowed} [list $report $forwarded $report.inputs $async_inputs] {
        set channel [open $file]
        set lines [split [read $channel] "\n"]
        close $channel
        set header ""
        set listed 0
        foreach line [concat $lines {"Warning: end"}] {
            if {[string match "Warning:*" $line]} {
                if {$header ne "" && !$listed} {
                    lappend findings $header
                }
                set header $line
                set listed 0
                continue
            }
            set item [string trim $line]
            if {$item eq "" || [string match {\[*\]*} $item]} {
                continue
            }
            set listed 1
            if {$item ni $allowed} {
                lappend findings "$header $item"
            }
        }
    }

    if {[llength $findings] > 0} {
        puts [join $findings "\n"]
        utl::error FLW 551 "Constraints leave [llength $findings] gaps ($report)."
    }
}
