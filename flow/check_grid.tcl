source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/3_place.odb

# macros
check_macros

# power grid
# Every supply pin of every cell and macro, the repair buffers included, must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "grid: VDD and VSS reach every supply pin"
