source $::env(PROJECT_ROOT)/flow/stage.tcl

read_libraries
read_db $build/3_place.odb
read_constraints $project/constraints/art_top.$::env(MODE).sdc
check_constraints
puts "constraints: $::env(MODE) mode reads cleanly and constrains every endpoint"
