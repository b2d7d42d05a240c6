# ==============================================================================
# pre_floorplan.tcl : cell choice before the floorplan's timing repair
# ==============================================================================

# The floorplan step resizes for timing before any placement step bars the
# platform's thin cells and the scan and gate cells, so they are barred here.
set_dont_use $::env(DONT_USE_CELLS)
