# ==============================================================================
# arbiter_region.tcl : write arbiter over the middle of the partition row
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The arbiter's two passes, about 600 ps of logic at the slow corner, run
# from its request stage to its grant registers. With the band under the
# notch only 14 um tall, the placer pushed the arbiter into the left arm or
# spread it into the rows below the partitions. The request stage, the grant
# registers and the logic cone between them are held in the band over the
# middle of the partition row, where the request pins of ch0 and ch3 are
# equally far away.
set grant_pattern {^u_write_xbar\.(held_(valid|bank|half|id)|grant_before_(valid|id)|lane_grant_(valid|id)|column_(lane|half|bank)|priority_last)}

# Cells that feed a net, back to registers, macros and ports
proc fan_in_cells {nets} {
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $found $inst] || [$inst isBlock] || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            dict set found $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    dict keys $found
}

set grants {}
set inputs {}
foreach inst [$block getInsts] {
    if {[regexp $grant_pattern [$inst getName]]} {
        lappend grants $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
}
if {[llength $grants] == 0} {
    utl::error FLW 733 "No grant registers of the write arbiter found."
}
set members [concat $grants [fan_in_cells $inputs]]

# Region sized for its cells at the given density, as tall as the band
# under the notch, centred over the partition row
set area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set band_low   [expr {$partition_y + $partition_height + 2.0}]
set band_high  [expr {$notch_y - $margin}]
set row_middle [expr {([lindex $partition_x 0] + [lindex $partition_x 3] + $partition_width) / 2.0}]
set width      [expr {$area / $::env(ARBITER_REGION_DENSITY) / ($band_high - $band_low)}]
set x_low      [expr {$row_middle - $width / 2.0}]

set region [odb::dbRegion_create $block arbiter]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($band_low * $dbu)}] \
    [expr {round(($x_low + $width) * $dbu)}] [expr {round($band_high * $dbu)}]
set group [odb::dbGroup_create $region arbiter]
foreach inst $members {
    $group addInst $inst
}

utl::info FLW 734 [format "Write arbiter: %d grant registers and %d cells (%.0f um2) in a region from x %.1f to %.1f." \
    [llength $grants] [expr {[llength $members] - [llength $grants]}] $area $x_low [expr {$x_low + $width}]]
