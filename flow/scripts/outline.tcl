# ==============================================================================
# outline.tcl : partition outline from the synthesized area
# ==============================================================================

# The area counts each flip-flop as the scan flop that replaces it after the
# floorplan, so that the starting utilization holds for what is placed.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size flavour]} {
        set master [$db findMaster SDF${edge}x${size}_$flavour]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set utilization [expr {$::env(CORE_START_UTILIZATION) / 100.0}]
set margin      $::env(CORE_EDGE_MARGIN)

# Four partitions and three channels of 10 um fill the top's 520 um edge at
# 122.5 um each; a free outline keeps to the 120 um of the plan.
set partition_row 520.0
set channel       10.0
set die_width [expr {min($::env(CORE_DIE_WIDTH), ($partition_row - 3 * $channel) / 4)}]
set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]

# An even number of rows, so that both edges of the core carry the same rail.
# A frozen outline keeps its rows, and so the top's height, and takes the
# width that the area needs.
if {[info exists ::env(CORE_FROZEN_ROWS)] && $::env(CORE_FROZEN_ROWS) ne ""} {
    set rows $::env(CORE_FROZEN_ROWS)
    set sites [expr {int(ceil($area / $utilization / ($rows * $row_height) / $site_width - 1e-6))}]
    set core_width [expr {$sites * $site_width}]
} else {
    set rows [expr {2 * int(ceil($area / $utilization / $core_width / $row_height / 2))}]
}
set core_height [expr {$rows * $row_height}]
set utilization [expr {$area / ($core_width * $core_height)}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 581 [format "Outline %.2f x %.2f um (core %.2f x %.2f, %d rows) for %.1f um2 at %.1f %%." \
    $die_width $die_height $core_width $core_height $rows $area [expr {100 * $utilization}]]
