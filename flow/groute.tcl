source $::env(PROJECT_ROOT)/flow/stage.tcl

read_libraries
read_db $build/3_place.odb

# global route
# Signals route on M2 to M7, and the clock on M4 to M7 once it has a tree. Every layer keeps a
# quarter of its tracks for the detailed router.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.25
}
set reports $build/reports
file mkdir $reports
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 3 -verbose \
  -congestion_report_file $reports/3_groute_congestion.rpt
set routing [utl::teeStringEnd]

# overflow per layer, from the router's own table
set table [open $reports/3_groute_layers.txt w]
foreach line [split $routing "\n"] {
  if {[regexp {^(M\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $line]} {
    puts $table $line
  }
}
close $table
save_stage 3_groute
