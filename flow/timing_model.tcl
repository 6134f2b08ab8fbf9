source $::env(PROJECT_ROOT)/flow/stage.tcl

# One corner a session: with several corners loaded, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the top level.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $build/final.odb
set design [[ord::get_db_block] getName]
read_spef $build/views/$design.spef

# The clock tree is built, so the constraints propagate the clocks and measure the port budgets
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $build/timing_model.sdc

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# slack at this corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
