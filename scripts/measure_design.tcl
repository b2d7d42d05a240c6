# ==============================================================================
# measure_design.tcl : routed levels linked and timed at one corner
# ==============================================================================

# Anything missing or unread ends the session with exit code 2, so that no
# figure is ever taken from a design that was read only in part.

proc cannot_measure {message} {
    puts "ERROR  $message"
    exit 2
}

proc required {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        cannot_measure "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file isfile $path] || ![file readable $path]} {
        cannot_measure "cannot read $path"
    }
    return $path
}

# One line per target, also into the report where a script keeps one
set misses 0
proc verdict {passed name figures} {
    set line [format "%-4s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figures]
    puts $line
    if {[info exists ::out]} {
        puts $::out $line
    }
    if {!$passed} {
        incr ::misses
    }
}

# A name as a pattern that matches only itself
proc exact {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Arrivals of one source edge, {transition early late ...}
proc edge_arrival {pin clock {source_edge rise}} {
    set head [format "(%s %s)" $clock [expr {$source_edge eq "rise" ? "^" : "v"}]]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string first $head $line] != 0} {
            continue
        }
        set found {}
        foreach {transition times} [lrange $line 2 end] {
            if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $times -> early late]} {
                lappend found $transition $early $late
            }
        }
        return $found
    }
    return {}
}

# Clock pin arrival, {middle late}
proc clock_arrival {pin clock source_edge} {
    set found [edge_arrival $pin $clock $source_edge]
    if {$found eq ""} {
        cannot_measure "no arrival of $clock at [get_full_name $pin]"
    }
    lassign $found transition early late
    set offset 0.0
    if {$source_edge eq "fall"} {
        set offset [lindex [get_property [get_clocks $clock] waveform] 1]
    }
    return [list [expr {($early + $late) / 2.0 - $offset}] [expr {$late - $offset}]]
}

# Data arrival, {early late}
proc data_arrival {pin clock} {
    set found [edge_arrival $pin $clock rise]
    if {$found eq ""} {
        cannot_measure "no data arrival from $clock at [get_full_name $pin]"
    }
    set early {}
    set late {}
    foreach {transition first last} $found {
        lappend early $first
        lappend late $last
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------

# Block instance of a pin name, or the top module
proc level_of {name} {
    foreach block $::blocks {
        if {[string first "$block/" $name] == 0} {
            return $block
        }
    }
    return $::env(MEASURE_TOP)
}

# Flop and SRAM clock pins, {name {level kind middle late}}. Clock gates pass
# the clock on and are not sinks.
proc clock_sinks {clock} {
    set sinks {}
    foreach source_edge {rise fall} {
        foreach pin [all_registers -${source_edge}_clock $clock -clock_pins -edge_triggered] {
            set cell [get_property [get_property $pin instance] liberty_cell]
            if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
                continue
            }
            set name [get_full_name $pin]
            dict set sinks $name [list [level_of $name] flop {*}[clock_arrival $pin $clock $source_edge]]
        }
    }
    foreach cell [get_cells -hierarchical -quiet -filter "is_macro == 1 || is_memory == 1"] {
        foreach pin [get_pins -of_objects $cell -filter is_register_clock] {
            if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
                continue
            }
            set name [get_full_name $pin]
            dict set sinks $name [list [level_of $name] macro {*}[clock_arrival $pin $clock rise]]
        }
    }
    return $sinks
}

# Least, greatest and mean
proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# ------------------------------------------------------------------------------
# Registers straight at the ports
# ------------------------------------------------------------------------------

proc is_block_pin {object} {
    return [expr {![catch {get_property $object is_hierarchical} inner] && $inner}]
}

# Leaf pins on the net of a port or pin, and on the nets below it inside
# blocks. A block's pin leads to the block's own net, which carries the pin's
# name, and the search never leaves a block upwards.
proc flat_pins {object} {
    if {[is_block_pin $object]} {
        set nets [get_nets -quiet [exact [get_full_name $object]]]
    } else {
        set nets [get_nets -quiet -of_objects $object]
    }
    set leaves {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {![is_block_pin $pin]} {
                lappend leaves $pin
            } elseif {[get_full_name [get_nets -quiet -of_objects $pin]] eq [get_full_name $net]} {
                lappend nets {*}[get_nets -quiet [exact [get_full_name $pin]]]
            }
        }
    }
    return $leaves
}

# Ports and pins that reach nothing
proc is_dangling {object} {
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} {
        return 1
    }
    set count [llength [get_pins -quiet -of_objects $net]]
    incr count [llength [get_ports -quiet -of_objects $net]]
    return [expr {$count <= 1}]
}

proc is_repeater {instance} {
    set cell [get_property $instance liberty_cell]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc is_register {instance} {
    set cell [get_property $instance liberty_cell]
    return [expr {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_clock_gate]
                  && ![get_property $cell is_macro] && ![get_property $cell is_memory]}]
}

# Register data pins behind an input
proc registers_after {object} {
    set found {}
    set pending [list $object]
    for {set depth 0} {$depth < 32 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach from $pending {
            foreach pin [flat_pins $from] {
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set instance [get_property $pin instance]
                if {[is_register $instance] && ![get_property $pin is_register_clock]} {
                    lappend found $pin
                } elseif {[is_repeater $instance]} {
                    lappend next {*}[get_pins -of_objects $instance -filter "direction == output"]
                }
            }
        }
        set pending $next
    }
    return $found
}

# Register driving an output
proc register_before {object} {
    set from $object
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach pin [flat_pins $from] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set instance [get_property $driver instance]
        if {[is_register $instance]} {
            return $instance
        }
        if {![is_repeater $instance]} {
            return {}
        }
        set from [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
    }
    return {}
}

proc clock_pin_of {instance} {
    return [lindex [get_pins -of_objects $instance -filter is_register_clock] 0]
}

# ------------------------------------------------------------------------------
# Views and netlists
# ------------------------------------------------------------------------------

set corner [required MEASURE_CORNER]

foreach path [required MEASURE_LEFS] {
    read_lef [readable $path]
}
foreach path [required MEASURE_LIBS] {
    read_liberty [readable $path]
}
foreach path [required MEASURE_NETLISTS] {
    read_verilog [readable $path]
}
# Hierarchy kept for read_spef -path
if {[catch {link_design -hier [required MEASURE_TOP]} message]} {
    cannot_measure "cannot link [required MEASURE_TOP]: $message"
}

# Figures in ps
if {[sta::time_sta_ui 1e-12] != 1.0} {
    cannot_measure "the libraries' time unit is not 1 ps"
}

# ------------------------------------------------------------------------------
# Parasitics of each level
# ------------------------------------------------------------------------------

# Top first, then each block instance
set parasitics [list {} [readable [required MEASURE_SPEF]]]
if {[info exists ::env(MEASURE_BLOCK_SPEFS)]} {
    foreach entry $::env(MEASURE_BLOCK_SPEFS) {
        if {![regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
            cannot_measure "MEASURE_BLOCK_SPEFS entry $entry is not INSTANCE=FILE"
        }
        lappend parasitics $instance [readable $path]
    }
}

proc read_parasitics {} {
    foreach {instance path} $::parasitics {
        set options [expr {$instance eq "" ? {} : [list -path $instance]}]
        if {[catch {read_spef {*}$options $path} message]} {
            cannot_measure "cannot read $path: $message"
        }
    }
}
read_parasitics

# Block instances
set blocks {}
foreach {instance path} $parasitics {
    if {$instance ne ""} {
        lappend blocks $instance
    }
}

# A net without parasitics would be timed as if it had no wire. Nets that
# tie cells drive, and outputs that drive nothing, are left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    cannot_measure "no count of unannotated drivers in the annotation report"
}
set missing {}
foreach line [split $text "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match "Found *" $pin_name]} {
        continue
    }
    set pin [get_pins -quiet [exact $pin_name]]
    if {$pin ne "" && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
        continue
    }
    if {$pin ne "" && [is_dangling $pin]} {
        continue
    }
    set port [get_ports -quiet [exact $pin_name]]
    if {$port ne "" && [is_dangling $port]} {
        continue
    }
    lappend missing $pin_name
}
if {[llength $missing] > 0} {
    cannot_measure "drivers without parasitics: [llength $missing], such as [lindex $missing 0]"
}

# ------------------------------------------------------------------------------
# Constraints, clocks propagated
# ------------------------------------------------------------------------------

# The port budgets take their reference register from the built tree. The
# parasitics are read once more after the SDC, because a port load set
# after them is otherwise timed wrongly.
set ::clock_tree_built 1

# The top's sign-off sees each partition through its timing view, so its
# core_clk budgets count from the register nearest the mean of the top's own
# registers. Linked flat, the partitions' registers, which lead the top's by
# design, would pull that mean about 60 ps earlier and move every budget.
# The flat run therefore takes the reference register that the top's own
# sign-off run wrote into its constraints for this mode and corner.
if {[info exists ::env(MEASURE_PORT_REFERENCE_SDC)] && $::env(MEASURE_PORT_REFERENCE_SDC) ne ""} {
    set path [readable $::env(MEASURE_PORT_REFERENCE_SDC)]
    set file [open $path]
    set references {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{core_clk\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                 $line -> direction pin]} {
            dict set references $pin 1
        }
    }
    close $file
    if {[dict size $references] != 1} {
        cannot_measure "[dict size $references] core_clk reference registers in $path, not one"
    }
    set ::port_reference [dict keys $references]
    if {[llength [get_pins -quiet [exact $::port_reference]]] != 1} {
        cannot_measure "no pin $::port_reference in the linked design"
    }
    puts "Port budgets count from $::port_reference"
}
set sdc [readable [required MEASURE_SDC]]
if {[catch {read_sdc $sdc} message]} {
    cannot_measure "cannot read $sdc: $message"
}
if {[info exists ::env(MEASURE_EXTRA_SDC)]} {
    foreach path $::env(MEASURE_EXTRA_SDC) {
        if {[catch {read_sdc [readable $path]} message]} {
            cannot_measure "cannot read $path: $message"
        }
    }
}
set_propagated_clock [all_clocks]
read_parasitics
