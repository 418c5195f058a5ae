read_db $::env(FLE_IMAGE_DB)

# Cells and macros only: wires and the grid hide the placement at this scale.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false

# Instances smaller than a pixel are not drawn, so the image is taken at 0.1 um a pixel and scaled down.
source flow/scripts/outline.tcl
save_image -resolution 0.1 -area [list 0 0 $width $height] $::env(FLE_IMAGE_PNG)
exit
