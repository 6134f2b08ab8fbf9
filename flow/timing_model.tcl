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
read_spef $build/views/${design}_$corner.spef

# constraints of the model
# write_timing_model counts the driving cell of an input into every arc from it, the clock port's
# into every arc of the block, which makes hold at the top level look better than it is. The
# model is therefore written from this corner's functional view constraints without their
# set_driving_cell commands, and the top level gives its own drivers.
set stream [open $build/views/${design}_func_$corner.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*set_driving_cell\M}]
close $stream
set model_constraints $build/timing_model_$corner.sdc
set stream [open $model_constraints w]
puts $stream [join $kept "\n"]
close $stream
read_constraints $model_constraints
file delete $model_constraints

set library $build/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# supply pins
# The model takes VDD and VSS as plain inputs, so they are written again as the supply pins of
# the kit's cells, at the corner's voltage.
set stream [open $library]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "timing model: $library gives no nominal voltage"
}
set count 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr count [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin($net) {\n      pg_type : $type;\n      voltage_name : $net;\n    }" text]
}
if {$count != 2} {
  error "timing model: $library holds [expr {2 - $count}] supply pins in an unexpected form"
}
regsub {(nom_voltage\s*:\s*[0-9.]+\s*;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
set stream [open $library w]
puts -nonewline $stream $text
close $stream

# slack at this corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
