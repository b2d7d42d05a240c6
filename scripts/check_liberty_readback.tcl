# ==============================================================================
# check_liberty_readback.tcl : a level's Liberty view against its own layout
# ==============================================================================

# Anything missing or unread ends the session with exit code 2, so that no
# verdict rests on a design or view read in part.
set step [expr {[info exists ::env(READBACK_STEP)] ? $::env(READBACK_STEP) : ""}]

if {$step eq "layout"} {
    # Timed as the view was written: the partition's constraints leave out
    # their driving cells with this set, and the top's copy has none.
    set ::timing_view 1
    source [file join [file dirname [file normalize [info script]]] measure_design.tcl]
    proc cannot_check {message} {
        cannot_measure $message
    }
} else {
    proc cannot_check {message} {
        puts "ERROR  $message"
        exit 2
    }
    proc required {name} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            cannot_check "$name is not set"
        }
        return $::env($name)
    }
    proc readable {path} {
        if {![file isfile $path] || ![file readable $path]} {
            cannot_check "cannot read $path"
        }
        return $path
    }
}

# ------------------------------------------------------------------------------
# Exclusions
# ------------------------------------------------------------------------------

# The command link is timed at the pins against the forwarded cmd_clk, on the
# launching edge (set_multicycle_path 0 and -1). A Liberty view has no check
# against a clock that leaves by an output, and it carries no multicycle
# path, so that relation is excluded here and the hand-off SDC keeps it. The
# link's clock-to-output against its launching clock is still compared,
# since a multicycle path moves no arrival.
set excluded_relations {
    {*cmd_link* "setup and hold against cmd_clk on the launching edge"}
}

# The constraints bound the reset inputs by set_max_delay with
# -ignore_clock_latency, which no Liberty arc can carry. The view gives
# their plain recovery check against the clock, so the layout side is timed
# without the bound too.
set bounded_inputs {}
if {$step eq "layout" && [info exists ::env(READBACK_BOUNDED_INPUTS)]} {
    set bounded_inputs $::env(READBACK_BOUNDED_INPUTS)
}

# ------------------------------------------------------------------------------
# Arcs of the ports
# ------------------------------------------------------------------------------

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Clocks that enter by an input port, {name period port}
proc port_clocks {} {
    set found {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual] || [get_property $clock is_generated]} {
            continue
        }
        set sources [get_property $clock sources]
        if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
            cannot_check "clock [get_name $clock] does not enter by one port"
        }
        if {[llength [all_registers -fall_clock $clock]] > 0} {
            cannot_check "clock [get_name $clock] has falling-edge registers, which this check does not read"
        }
        lappend found [list [get_name $clock] [get_property $clock period] [get_full_name $sources]]
    }
    return $found
}

# Clocks generated at an output port, {name master_port port}
proc port_generated_clocks {} {
    set found {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} {
            continue
        }
        set sources [get_property $clock sources]
        set port [get_ports -quiet [get_full_name $sources]]
        if {$port eq "" || [get_property $port direction] ne "output"} {
            cannot_check "generated clock [get_name $clock] is not on an output port"
        }
        set masters {}
        foreach start [get_fanin -to $port -startpoints_only -flat] {
            if {[get_ports -quiet [get_full_name $start]] ne "" && [sta::is_clock_src $start]} {
                lappend masters [get_full_name $start]
            }
        }
        if {[llength $masters] != 1} {
            cannot_check "generated clock [get_name $clock] comes from [llength $masters] clock ports, not one"
        }
        lappend found [list [get_name $clock] [lindex $masters 0] [get_full_name $port]]
    }
    return $found
}

# Paths of several groups may come back
proc least_slack {paths} {
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Setup and hold of every data input against each clock, clock-to-output of
# every output from each clock, in ps: {kind port clock transition} value.
# Setup is the latest data arrival at a check less the early clock arrival
# plus the check's margin, hold the early clock less the early data plus the
# margin, both with the port's signal at time 0 and no uncertainty.
proc measure_arcs {clocks inputs outputs} {
    set arcs {}
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # The constraints' own port delays go. Outputs then end on a virtual
    # clock, so that input paths end at checks alone. Only arrivals are read
    # at the outputs, and a period of 1 ps divides every clock's.
    foreach clock [all_clocks] {
        foreach edge {{} -clock_fall} {
            catch {unset_input_delay -clock $clock {*}$edge $inputs}
            catch {unset_output_delay -clock $clock {*}$edge $outputs}
        }
    }
    if {[get_clocks -quiet readback_outside] eq ""} {
        create_clock -name readback_outside -period 1
    }
    set_output_delay 0 -clock readback_outside $outputs

    foreach entry $clocks {
        lassign $entry name period
        set clock [get_clocks $name]
        if {[info exists previous]} {
            unset_input_delay -clock $previous $inputs
        }
        set previous $clock
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            foreach transition {rise fall} {
                set paths [find_timing_paths -${transition}_from $port -to $clock -path_delay max]
                if {[llength $paths] > 0} {
                    dict set arcs [list setup [get_full_name $port] $name $transition] \
                        [expr {$period - [least_slack $paths]}]
                }
                set paths [find_timing_paths -${transition}_from $port -to $clock -path_delay min]
                if {[llength $paths] > 0} {
                    dict set arcs [list hold [get_full_name $port] $name $transition] \
                        [expr {-[least_slack $paths]}]
                }
            }
        }
    }
    if {[info exists previous]} {
        unset_input_delay -clock $previous $inputs
    }

    foreach entry $clocks {
        set name [lindex $entry 0]
        set clock [get_clocks $name]
        foreach port $outputs {
            foreach transition {rise fall} {
                foreach {kind side} {late max early min} {
                    set paths [find_timing_paths -from $clock -${transition}_to $port -path_delay $side]
                    if {[llength $paths] > 0} {
                        foreach path $paths {
                            set start [get_property $path startpoint]
                            if {[get_ports -quiet [get_full_name $start]] ne ""} {
                                cannot_check "[get_full_name $port] is reached from input [get_full_name $start]"
                            }
                        }
                        set arrivals [lmap path $paths {get_property $path arrival}]
                        dict set arcs [list $kind [get_full_name $port] $name $transition] \
                            [tcl::mathfunc::$side {*}$arrivals]
                    }
                }
            }
        }
    }
    return $arcs
}

# Arrival of each generated clock at its own port, as clock-to-output
proc measure_generated {generated} {
    set arcs {}
    foreach entry $generated {
        lassign $entry name master_port port
        with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
        foreach line [split $text "\n"] {
            set line [string trim $line]
            foreach {head transition index} [list "($name ^)" rise 3 "($name v)" fall 5] {
                if {[string first $head $line] == 0
                    && [regexp {^(-?[0-9.]+):(-?[0-9.]+)$} [lindex $line $index] -> early late]} {
                    set waveform [[lindex [get_clocks $name] 0] waveform]
                    set offset [expr {$transition eq "fall" ? [ps [lindex $waveform 1]] : 0.0}]
                    dict set arcs [list early $port $name $transition] [expr {$early - $offset}]
                    dict set arcs [list late $port $name $transition] [expr {$late - $offset}]
                }
            }
        }
        if {![dict exists $arcs [list late $port $name rise]]} {
            cannot_check "no arrival of $name at $port"
        }
    }
    return $arcs
}

proc data_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
        }
    }
    set found {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend found $port
        }
    }
    return $found
}

proc data_outputs {generated} {
    set clock_ports [lmap entry $generated {lindex $entry 2}]
    set found {}
    foreach port [all_outputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend found $port
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Layout step: the routed netlist with its parasitics
# ------------------------------------------------------------------------------

# Its arcs and a wrapper for the view go into READBACK_DIR for the view step.

set folder [required READBACK_DIR]
file mkdir $folder
set table_path   [file join $folder layout_arcs.txt]
set wrapper_path [file join $folder wrapper.v]

if {$step eq "layout"} {
    set top [required MEASURE_TOP]

    # The view leaves the derates in, so they stay
    set clocks    [port_clocks]
    set generated [port_generated_clocks]
    set inputs    [data_inputs]
    set outputs   [data_outputs $generated]

    foreach name $bounded_inputs {
        set port [get_ports -quiet [exact $name]]
        if {$port eq ""} {
            cannot_check "no input $name to take the bound off"
        }
        unset_path_exceptions -setup -from $port
    }

    set loads {}
    foreach port [all_outputs] {
        dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }

    # The view's clock-to-output arcs leave the derates to its user, and its
    # checks hold them, so the view is timed under the same design-wide
    # derates. Those set on library cells are inside the view already.
    set sdc_copy [file join $folder layout.sdc]
    write_sdc -no_timestamp $sdc_copy
    set derates {}
    set file [open $sdc_copy]
    foreach line [split [read $file] "\n"] {
        if {[string match "set_timing_derate *" $line] && [string first "\[" $line] < 0} {
            lappend derates [lrange $line 1 end]
        }
    }
    close $file

    # The full adders' arcs from CON to SN start at an output pin. The view
    # writer does not follow such arcs, and sign-off's timer drops them when
    # it reads the library, so the view is compared with them cut. The
    # layout's own timing with them is kept beside it and reported.
    set full_arcs [dict merge [measure_arcs $clocks $inputs $outputs] [measure_generated $generated]]
    set output_arcs {}
    foreach name [lsort -unique [lmap instance [get_cells -hierarchical *] {get_property $instance ref_name}]] {
        foreach cell [get_lib_cells -quiet */[exact $name]] {
            foreach arc_set [get_timing_edges -of_objects $cell] {
                if {![regexp {^\S+ (\S+) -> (\S+)$} [get_property $arc_set name] -> from to]} {
                    cannot_check "unparsed arc set [get_property $arc_set name]"
                }
                set pin [get_lib_pins -quiet [get_full_name $cell]/[exact $from]]
                if {$pin eq ""} {
                    cannot_check "no pin $from on [get_full_name $cell]"
                }
                if {[get_property $pin direction] eq "output"} {
                    lappend output_arcs [list [get_full_name $cell] $from $to]
                }
            }
        }
    }
    foreach entry [lsort -unique $output_arcs] {
        lassign $entry cell from to
        set_disable_timing -from $from -to $to [get_lib_cells $cell]
    }
    set arcs [dict merge [measure_arcs $clocks $inputs $outputs] [measure_generated $generated]]
    if {[dict size $arcs] == 0} {
        cannot_check "no port arcs in the layout of $top"
    }
    if {[lsort [dict keys $arcs]] ne [lsort [dict keys $full_arcs]]} {
        cannot_check "cutting the arcs from output pins changed which port arcs exist"
    }

    set file [open $table_path w]
    puts $file "top $top"
    foreach entry $clocks {
        puts $file "clock $entry"
    }
    foreach entry $generated {
        puts $file "generated $entry"
    }
    dict for {port load} $loads {
        puts $file [list load $port $load]
    }
    foreach derate $derates {
        puts $file [list derate {*}$derate]
    }
    foreach name $bounded_inputs {
        puts $file [list bounded $name]
    }
    foreach entry [lsort -unique $output_arcs] {
        puts $file [list output_arc {*}$entry]
    }
    dict for {key value} $arcs {
        puts $file [list arc {*}$key [format %.3f $value]]
        puts $file [list full {*}$key [format %.3f [dict get $full_arcs $key]]]
    }
    close $file

    # Wrapper with one instance of the view, ports named as the layout's
    set buses {}
    set scalars {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            if {[dict exists $buses $base]} {
                lassign [dict get $buses $base] direction low high
                dict set buses $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
            } else {
                dict set buses $base [list $direction $index $index]
            }
        } else {
            dict set scalars $name $direction
        }
    }
    set names [concat [dict keys $scalars] [dict keys $buses]]
    set file [open $wrapper_path w]
    puts $file "// written by scripts/check_liberty_readback.tcl from $top"
    puts $file "module readback ([join $names {, }]);"
    dict for {name direction} $scalars {
        puts $file "  $direction $name;"
    }
    dict for {name range} $buses {
        lassign $range direction low high
        puts $file "  $direction \[$high:$low\] $name;"
    }
    puts $file "  $top u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    puts "Layout arcs: [dict size $arcs] in $table_path"
    exit 0
}

# ------------------------------------------------------------------------------
# View step: the Liberty cell in the wrapper
# ------------------------------------------------------------------------------

if {$step ne "view"} {
    cannot_check "READBACK_STEP must be layout or view"
}

set view   [readable [required READBACK_VIEW]]
set report [required READBACK_REPORT]

# Setup and late clock-to-output share one tolerance, hold and early the other
set tolerance [dict create \
    setup [required READBACK_TOLERANCE_LATE] late  [required READBACK_TOLERANCE_LATE] \
    hold  [required READBACK_TOLERANCE_EARLY] early [required READBACK_TOLERANCE_EARLY]]

set top ""
set clocks {}
set generated {}
set loads {}
set derates {}
set layout_arcs {}
set full_arcs {}
set output_arcs {}
set file [open [readable $table_path]]
foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        top       { set top [lindex $line 1] }
        clock     { lappend clocks [lrange $line 1 end] }
        generated { lappend generated [lrange $line 1 end] }
        load      { dict set loads [lindex $line 1] [lindex $line 2] }
        derate    { lappend derates [lrange $line 1 end] }
        bounded   { lappend bounded_inputs [lindex $line 1] }
        arc       { dict set layout_arcs [lrange $line 1 4] [lindex $line 5] }
        full      { dict set full_arcs [lrange $line 1 4] [lindex $line 5] }
        output_arc { lappend output_arcs [lrange $line 1 3] }
        default   { cannot_check "unparsed line in $table_path: $line" }
    }
}
close $file
if {$top eq "" || [llength $clocks] == 0 || [dict size $layout_arcs] == 0} {
    cannot_check "$table_path holds no design, clocks or arcs"
}
if {[lsort [dict keys $full_arcs]] ne [lsort [dict keys $layout_arcs]]} {
    cannot_check "$table_path does not give the full timing of every arc"
}

if {[catch {read_liberty $view} message]} {
    cannot_check "cannot read $view: $message"
}
if {[get_lib_cells -quiet */$top] eq ""} {
    cannot_check "$view holds no cell $top"
}
read_verilog [readable $wrapper_path]
if {[catch {link_design readback} message]} {
    cannot_check "cannot link the wrapper of $top: $message"
}

# Every port must reach the view's pin of the same name
foreach port [get_ports *] {
    set name [get_full_name $port]
    set pins [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {get_full_name $pin}]
    if {$pins ne [list "u_view/$name"]} {
        cannot_check "port $name reaches [join $pins { }] in the wrapper, not u_view/$name"
    }
}

foreach entry $clocks {
    lassign $entry name period port
    create_clock -name $name -period $period [get_ports $port]
}
foreach entry $generated {
    lassign $entry name master_port port
    create_generated_clock -name $name -source [get_ports $master_port] -divide_by 1 [get_ports $port]
}
set_propagated_clock [all_clocks]
dict for {port load} $loads {
    set_load $load [get_ports $port]
}
foreach derate $derates {
    set_timing_derate {*}$derate
}

set inputs  [data_inputs]
set outputs [data_outputs $generated]
set view_arcs [dict merge [measure_arcs $clocks $inputs $outputs] [measure_generated $generated]]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set out [open $report w]
proc say {line} {
    puts $line
    puts $::out $line
}

say "Liberty read-back of $top: $view"
say "Tolerance [dict get $tolerance setup] ps on setup and late arcs, [dict get $tolerance hold] ps on hold and early arcs"
foreach derate $derates {
    say "Derate $derate"
}
if {[llength $derates] == 0} {
    say "Derate none"
}
foreach entry $excluded_relations {
    lassign $entry pattern relation
    set count [llength [lsearch -all -glob [lmap port [get_ports *] {get_full_name $port}] $pattern]]
    say "NOTE  excluded for $count ports $pattern: $relation"
}
foreach name $bounded_inputs {
    say "NOTE  $name compared without its set_max_delay bound"
}
if {[llength $output_arcs] > 0} {
    set cells [lsort -unique [lmap entry $output_arcs {lindex $entry 0}]]
    set pins [lsort -unique [lmap entry $output_arcs {join [lrange $entry 1 2] " to "}]]
    say "NOTE  layout timed with [llength $output_arcs] library arcs from output pins cut\
         ([join $pins {, }] of [llength $cells] cells), which the view writer and sign-off's\
         timer leave out; column full gives the layout with them"
}

# Ports under case analysis, or tied, have no arc on either side
set timed {}
dict for {key value} $layout_arcs {
    dict set timed [lindex $key 1] 1
}
set untimed [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $timed $name]} continue
    set name
}]
if {[llength $untimed] > 0} {
    say "NOTE  [llength $untimed] ports without an arc in the layout: [join [lrange [lsort $untimed] 0 9] { }]"
}

# Every arc into a table beside the report, the worst of each kind into it
set misses 0
set output_arc_effects {}
set worst 0.0
set worst_arc ""
set compared 0
set kind_worst {}
set table [open [file rootname $report].arcs w]
puts $table [format "%-8s %-6s %-16s %10s %10s %8s %10s  %s" kind edge clock layout view diff full port]
dict for {key layout_value} $layout_arcs {
    lassign $key kind port clock transition
    set name "$port $kind $transition $clock"
    if {![dict exists $view_arcs $key]} {
        say "FAIL  $name: layout [format %.2f $layout_value] ps, no arc in the view"
        incr misses
        continue
    }
    set view_value [dict get $view_arcs $key]
    set difference [expr {$view_value - $layout_value}]
    set full_value [dict get $full_arcs $key]
    puts $table [format "%-8s %-6s %-16s %10.2f %10.2f %+8.2f %10.2f  %s" $kind $transition $clock \
                     $layout_value $view_value $difference $full_value $port]
    if {abs($full_value - $layout_value) >= 0.005} {
        lappend output_arc_effects [list [expr {$full_value - $layout_value}] $name $view_value $full_value]
    }
    incr compared
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc $name
    }
    if {![dict exists $kind_worst $kind] || abs($difference) > abs([lindex [dict get $kind_worst $kind] 0])} {
        dict set kind_worst $kind [list $difference $name]
    }
    set limit [dict get $tolerance $kind]
    if {abs($difference) > $limit} {
        say [format "FAIL  %s: view %.2f ps, layout %.2f ps, difference %+.2f ps over %.2f ps" \
                 $name $view_value $layout_value $difference $limit]
        incr misses
    }
}
dict for {key view_value} $view_arcs {
    if {![dict exists $layout_arcs $key]} {
        lassign $key kind port clock transition
        say "FAIL  $port $kind $transition $clock: view [format %.2f $view_value] ps, no such path in the layout"
        incr misses
    }
}

close $table

# Arcs that the cut library arcs move, largest first
foreach entry [lsort -real -decreasing -index 0 [lmap effect $output_arc_effects {
    lreplace $effect 0 0 [expr {abs([lindex $effect 0])}] [lindex $effect 0]
}]] {
    lassign $entry size shift name view_value full_value
    say [format "NOTE  %s: %+.2f ps in the layout with the arcs from output pins (%.2f ps, view %.2f ps)" \
             $name $shift $full_value $view_value]
}
if {[llength $output_arc_effects] == 0} {
    say "NOTE  no port arc is moved by the library arcs from output pins"
}

foreach kind {setup hold late early} {
    if {[dict exists $kind_worst $kind]} {
        lassign [dict get $kind_worst $kind] difference name
        say [format "      worst %-5s %+6.2f ps  %s" $kind $difference $name]
    }
}
say [format "%s  %s read-back: %d arcs, worst difference %+.2f ps (%s), %d outside tolerance" \
         [expr {$misses ? "FAIL" : "PASS"}] $top $compared $worst $worst_arc $misses]
close $out
exit [expr {$misses > 0}]
