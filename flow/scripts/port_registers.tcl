# ==============================================================================
# port_registers.tcl : core-side output registers along the top edge
# ==============================================================================

# The top times the rest of the cycle from these pins, so their registers are
# held in a band under the top edge. Other logic may still stand there.

source [file join [file dirname [info script]] clock_trace.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set registers {}
foreach pattern $::env(PORT_REGISTER_OUTPUTS) {
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        lassign [source_of_net [$bterm getNet]] kind register
        if {$kind ne "cell" || [$register findITerm CLK] eq "NULL"} {
            utl::error FLW 591 "Output [$bterm getName] does not come from a register."
        }
        lappend registers $register
    }
}

# Outputs behind a reset gate name their register
foreach pattern $::env(PORT_GATED_REGISTERS) {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
            incr found
        }
    }
    if {$found != 1} {
        utl::error FLW 593 "$found registers match $pattern, not one."
    }
}
set registers [lsort -unique $registers]

set band [expr {int($::env(PORT_REGISTER_BAND) * $dbu)}]
set region [odb::dbRegion_create $block core_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $band}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region core_ports]
foreach register $registers {
    $group addInst $register
}

utl::info FLW 592 [format "%d output registers in a band of %.1f um under the top edge." \
    [llength $registers] $::env(PORT_REGISTER_BAND)]
