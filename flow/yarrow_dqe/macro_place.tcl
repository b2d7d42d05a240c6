# ==============================================================================
# macro_place.tcl : partitions and SRAMs of the top
# ==============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "dqe_channel" && [regexp {^u_channel([0-3])$} $name -> channel]} {
        dict set partitions $channel $name
    } elseif {$master eq "fakeram_256x64" && [regexp {u_bank([0-7])[./]u_half([01])[./]} $name -> bank half]} {
        dict set srams $bank $half $name
    } elseif {[$inst isBlock]} {
        utl::error FLW 701 "Macro $name ($master) has no place in the floorplan."
    }
}
set halves 0
dict for {bank pair} $srams {
    incr halves [dict size $pair]
}
if {[dict size $partitions] != 4 || $halves != 16} {
    utl::error FLW 702 "Found [dict size $partitions] partitions and $halves SRAMs, not 4 and 16."
}

# ------------------------------------------------------------------------------
# Partitions: ch0 to ch3 from the left, links on the bottom edge
# ------------------------------------------------------------------------------

dict for {channel name} $partitions {
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [lindex $partition_x $channel] $partition_y]
}

# ------------------------------------------------------------------------------
# SRAMs: pins of both halves toward the bank channel
# ------------------------------------------------------------------------------

dict for {bank halves} $srams {
    dict for {half name} $halves {
        lassign [sram_place $bank $half] x y orientation
        place_macro -macro_name $name -orientation $orientation -exact -location [list $x $y]
    }
}

foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

utl::info FLW 703 "Placed 4 partitions ($channel_width um channels) and 16 SRAMs in a die of $die_width x $die_height um."
