# ==============================================================================
# post_global_place.tcl : capture columns fixed, scan chains stitched
# ==============================================================================

source [file join [file dirname [info script]] lane_capture.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
