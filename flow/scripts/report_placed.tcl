# ==============================================================================
# report_placed.tcl : timing, size and threshold mix of a saved stage
# ==============================================================================

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)

# A routed stage is timed on its extracted wires, against its tree
set routed [expr {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]

# ------------------------------------------------------------------------------
# Slack by clock, slow corner, placement wires
# ------------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# Crossings and reset bounds stand in groups of their own
puts $report "Worst slack by clock (ps, setup)"
foreach group [concat $clocks {{path delay} asynchronous}] {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "  %-12s no path" $group]
        continue
    }
    puts $report [format "  %-12s %8.1f" $group [expr {[[lindex $paths 0] slack] * 1e12}]]
}
puts $report [format "  %-12s %8.1f" tns [total_negative_slack -max]]

if {$routed} {
    puts $report "\nWorst slack by clock (ps, hold)"
    foreach group [concat $clocks {{path delay} asynchronous}] {
        set paths [find_timing_paths -path_delay min -path_group $group -group_path_count 1]
        if {[llength $paths] == 0} {
            puts $report [format "  %-12s no path" $group]
            continue
        }
        puts $report [format "  %-12s %8.1f" $group [expr {[[lindex $paths 0] slack] * 1e12}]]
    }
}

# ------------------------------------------------------------------------------
# Size and threshold mix
# ------------------------------------------------------------------------------

set cells 0
set logic 0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    incr cells
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    incr logic
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
    dict incr flavours $flavour
}
puts $report "\nInstances: $cells, of which $logic are logic (no taps)"
dict for {flavour count} $flavours {
    puts $report [format "  %-5s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $logic}]]
}
close $report

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

foreach clock $clocks {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -format end \
        >> $::env(REPORT_FILE)
    report_checks -path_delay max -path_group $clock -fields {slew cap fanout} \
        >> $::env(REPORT_FILE)
}
