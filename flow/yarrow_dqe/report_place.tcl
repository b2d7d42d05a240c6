# ==============================================================================
# report_place.tcl : top-level timing and size after placement
# ==============================================================================

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

proc slack_ps {paths} {
    if {[llength $paths] == 0} {
        return "no path"
    }
    format "%8.1f" [expr {[[lindex $paths 0] slack] * 1e12}]
}

# ------------------------------------------------------------------------------
# Slack by clock, slow corner, placement wires
# ------------------------------------------------------------------------------

puts $report "Worst slack by clock (ps, setup)"
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    puts $report [format "  %-14s %s" $clock [slack_ps $paths]]
}
puts $report [format "  %-14s %8.1f" total_negative [total_negative_slack -max]]
puts $report [format "  %-14s %8d" failing_ends [sta::endpoint_violation_count max]]
puts $report ""

# ------------------------------------------------------------------------------
# Crossbar: each partition's written word into each bank
# ------------------------------------------------------------------------------

# The word leaves a lane's write register at the partition's top edge and
# reaches the bank's SRAMs through the grant-selected multiplexer in one cycle.
puts $report "Crossbar slack (ps, setup), partition write register to bank"
puts $report [format "  %-10s %s" "" "bank 0   bank 1   bank 2   bank 3   bank 4   bank 5   bank 6   bank 7"]
foreach channel {0 1 2 3} {
    set row {}
    foreach bank {0 1 2 3 4 5 6 7} {
        set paths [find_timing_paths -path_delay max \
            -through [get_pins u_channel$channel/ret*_wr_data*] \
            -to [get_pins -quiet "u_bank$bank.u_half*.u_ram/wd_in*"]]
        lappend row [slack_ps $paths]
    }
    puts $report [format "  %-10s %s" u_channel$channel [join $row " "]]
}
puts $report ""

# ------------------------------------------------------------------------------
# Size and threshold mix
# ------------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}

set logic 0
set logic_area 0.0
set flavours {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr logic
    set logic_area [expr {$logic_area + [[$inst getMaster] getArea] / double($dbu) / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}
puts $report [format "Rows %.0f um2, cells %.0f um2: %.1f %% of the rows" $row_area $logic_area \
    [expr {100.0 * $logic_area / $row_area}]]
puts $report "Cells of the top's own logic: $logic (no taps, no macros)"
dict for {flavour count} $flavours {
    puts $report [format "  %-5s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $logic}]]
}
puts $report ""
close $report

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -path_group core_clk -group_path_count 20 -format end \
    >> $::env(REPORT_FILE)
report_checks -path_delay max -path_group core_clk -group_path_count 3 -fields {slew cap fanout} \
    >> $::env(REPORT_FILE)
report_checks -path_delay max -through [get_pins u_channel3/ret*_wr_data*] \
    -to [get_pins "u_bank*.u_half*.u_ram/wd_in*"] -fields {slew cap fanout} \
    >> $::env(REPORT_FILE)
