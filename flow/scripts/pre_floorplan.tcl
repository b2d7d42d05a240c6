# ==============================================================================
# pre_floorplan.tcl : cell choice and outline before the floorplan
# ==============================================================================

# The floorplan step resizes for timing before any placement step has barred
# the platform's thin cells, so they are barred here.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] outline.tcl]
