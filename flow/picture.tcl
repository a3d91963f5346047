# ==============================================================================
# picture.tcl    Layout picture of a stage DEF, for the documents
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file   [setting PICTURE_DEF   $build_dir/place/$design.def]
set image_file [file normalize [setting PICTURE_IMAGE doc/images/$design.png]]
set resolution [setting PICTURE_RES   0.3]

read_libraries 0
read_def $def_file

# Macros, and the cells as a placement density map; the grid and the signal
# layers would hide the floorplan
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution -area [list 0 0 [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}] [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]] $image_file
exit
