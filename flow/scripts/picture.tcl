# ==============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: wires would hide the placement at this size
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
