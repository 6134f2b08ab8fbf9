source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/3_groute.odb

# layout: cells, macros and pins, without the power grid and the routes, which would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 1600 $build/3_place.png

# congestion: the global route's usage of each GCell over all signal layers
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1600 $build/3_groute.png
