# ==============================================================================
# picture.tcl    Layout picture of a stage DEF, for the documents
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file   [setting PICTURE_DEF   $build_dir/final/$design.def]
set image_file [file normalize [setting PICTURE_IMAGE doc/images/$design.png]]
set resolution [setting PICTURE_RES   0.3]

read_libraries 0
read_def $def_file

# Signal and clock wiring over the cells and macros; the supply grid would
# cover the rest
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M1" visible false
save_image -resolution $resolution -area [list 0 0 [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}] [expr {[[[ord::get_db_block] getDieArea] yMax] / 1000.0}]] $image_file
exit
