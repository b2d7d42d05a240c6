# ==============================================================================
# picture.tcl : layout picture of a placed or routed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: straps and wires would hide the placement
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins" visible true

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
