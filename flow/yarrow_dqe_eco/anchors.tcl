# ==============================================================================
# anchors.tcl : released registers beside which the new ones stand
# ==============================================================================

# Each new register of the egress error ECO is placed at the mean of the
# released registers that these patterns name: the damage mark beside the
# slot's dropped bits, the flag's pipeline beside the queue of each beat, each
# FIFO bit beside its entry and the output register beside egr_end's.
proc eco_anchor {name} {
    if {[regexp {^u_slot_table\.uncorrectable\[(\d+)\]} $name -> slot]} {
        return [lmap fragment {0 1 2 3 4 5 6 7} {
            string cat {u_slot_table.dropped\[} [expr {8 * $slot + $fragment}] {\]*}
        }]
    }
    if {[regexp {^u_egress\.error(\d)} $name -> stage]} {
        return [list "u_egress.queue$stage\\\[*"]
    }
    if {[regexp {^u_egress\.g_entry\[(\d)\]\.entry_error} $name -> entry]} {
        return [list "u_egress.g_entry\\\[$entry\\\].entry_beat*"]
    }
    if {[regexp {^u_egress\.egr_error} $name]} {
        return [list {u_egress.egr_end*}]
    }
    return {}
}
