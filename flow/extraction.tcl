# extracted parasitics
# extract_parasitics gives the timer nothing and rewrites the routed wires of the database in
# memory, dropping the router's patches, so the extraction runs in a session of its own on the
# written database, as sign-off's does, and its SPEF is read at each corner. Read the constraints
# after it, since the port budgets take their reference register from the extracted clock tree.
# The kit's FF view of the RVT simple cells is a later release than its SS view, whose XOR, XNOR
# and half-adder cells have state-dependent arcs that the SS view lacks. With both corners loaded
# the timer keeps only their default arcs at FF, so a few FF paths through those cells take some
# picoseconds longer here than in sign-off's session for FF alone, and their hold reads better.
proc read_extraction {odb spef} {
  set script [open [file rootname $spef]_extract.tcl w]
  puts $script "read_db $odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $spef"
  close $script
  exec openroad -no_init -no_splash -exit [file rootname $spef]_extract.tcl >& [file rootname $spef]_extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
