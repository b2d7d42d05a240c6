# ==============================================================================
# measure_flat_crossings.tcl : partition crossing bounds for flat timing
# ==============================================================================

# The top's constraints time each partition through its timing view, which
# holds the partition's crossings already. Linked flat, those paths would be
# timed as synchronous ones between unrelated clocks, so each channel gets
# the bounds of the partition's own constraints again, with the top's clock
# names. Read after the top's mode file.

set core_clock  [get_clocks core_clk]
set core_period [get_property $core_clock period]

foreach phy_clock [get_clocks -quiet ch*_phy_clk] {
    regexp {^ch(\d+)_phy_clk$} [get_name $phy_clock] -> channel
    set read_clocks [get_clocks "ch${channel}_rd_clk0 ch${channel}_rd_clk1"]
    set read_period [get_property [lindex $read_clocks 0] period]

    # Request queue, return FIFOs and handshakes, at the core period
    set_max_delay -ignore_clock_latency $core_period -from $core_clock -to $phy_clock
    set_max_delay -ignore_clock_latency $core_period -from $phy_clock -to $core_clock
    set_max_delay -ignore_clock_latency $core_period -from $read_clocks -to $core_clock
    set_max_delay -ignore_clock_latency $core_period -from $core_clock -to $read_clocks

    # Credit count, refresh-busy and issued count, at the read period
    set_max_delay -ignore_clock_latency $read_period -from $read_clocks -to $phy_clock
    set_max_delay -ignore_clock_latency $read_period -from $phy_clock -to $read_clocks

    # No hold check between unrelated clocks
    set_false_path -hold -from $core_clock -to [concat $phy_clock $read_clocks]
    set_false_path -hold -from $phy_clock -to [concat $core_clock $read_clocks]
    set_false_path -hold -from $read_clocks -to [concat $core_clock $phy_clock]
}

# The partition's functional constraints hold its scan_en pin low, and its
# scan constraints hold it high, so its scan enable tree is timed in neither.
# The top's own scan_en paths stay timed.
if {$::env(MEASURE_MODE) eq "func"} {
    set_case_analysis 0 [get_pins u_channel*/scan_en]
}
