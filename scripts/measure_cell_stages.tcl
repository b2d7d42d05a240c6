# ==============================================================================
# measure_cell_stages.tcl : instances and masters of one stage database
# ==============================================================================

read_db $::env(MEASURE_STAGE_DB)

set listing [open $::env(MEASURE_STAGE_LISTING) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
