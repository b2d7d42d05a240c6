# ==============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# ==============================================================================

# Each flip-flop without an asynchronous reset takes the scan flop of its size
# and edge (DFFHQNx2 to SDFHx2). Its enable joins the scan enable port at once
# and its scan input stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
    [$block findBTerm $::env(SCAN_ENABLE)] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size flavour]} {
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${size}_$flavour]
    if {$scan_master eq "NULL"} {
        utl::error FLW 511 "No scan flop for $master_name."
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 512 "Swapped $swapped flip-flops for scan flip-flops."
