# ==============================================================================
# port_region.tcl : credit port registers beside their pins
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The credit intake's input registers were drawn toward the credit FIFO by
# the placer, six of them 160 um from the crd_ pins, and their leaf of the
# port tree came out 47 ps after the clock's mean at FF, over the sign-off's
# port skew limit. Every register within one cell of a crd_ pin is held in
# a region under the pins, so that the port leaf stays compact.
foreach prefix $::env(PORT_REGION_PREFIXES) {
    set members [lmap entry [::core_clock::port_registers [list $prefix] 1] {lindex $entry 1}]
    if {[llength $members] == 0} {
        utl::error FLW 736 "No port registers of $prefix found."
    }

    set pin_x {}
    foreach bterm [$block getBTerms] {
        if {[string match ${prefix}_* [$bterm getName]]} {
            foreach bpin [$bterm getBPins] {
                lappend pin_x [[$bpin getBBox] xCenter]
            }
        }
    }
    set x_low  [expr {[tcl::mathfunc::min {*}$pin_x] / double($dbu) - 2.0}]
    set x_high [expr {[tcl::mathfunc::max {*}$pin_x] / double($dbu) + 2.0}]

    # As many rows under the notch's edge as the registers need at the density
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set row_height 0.27
    set rows [expr {max(2, int(ceil($area / $::env(PORT_REGION_DENSITY) / ($x_high - $x_low) / $row_height)))}]
    set y_high [expr {$notch_y - $margin}]
    set y_low  [expr {$y_high - $rows * $row_height}]

    set name ${prefix}_port
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }

    utl::info FLW 737 [format "Port registers of %s_: %d in a region from x %.1f to %.1f, y %.2f to %.2f." \
        $prefix [llength $members] $x_low $x_high $y_low $y_high]
}
