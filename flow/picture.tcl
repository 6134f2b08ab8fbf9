source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/3_place.odb

# cells, macros and pins, without the power grid, which would hide them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 1600 $build/3_place.png
