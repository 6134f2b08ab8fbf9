source $::env(PROJECT_ROOT)/flow/stage.tcl

read_corners
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $project/constraints/art_top.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted timing
# The routed wires are extracted with the kit's rules, so that the last misses are judged as the
# sign-off timing sees them, before anything is changed.
set reports $build/reports
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [expr {[worst_slack -corner $corner -max] / 1000.0}] \
      [expr {[worst_slack -corner $corner -min] / 1000.0}]]
  }
}
report_slack eco

# repair round
# Only the cells that the repair adds or resizes move, and only their nets are routed again. The
# scan enable is left free, as in the earlier repairs.
set setup_misses [expr {[worst_slack -corner slow -max] < 0.0}]
set hold_misses [expr {[worst_slack -corner fast -min] < 0.0 || [worst_slack -corner slow -min] < 0.0}]

# A round runs only on a clean route. While the router still lists violations, another detailed
# route would only move them, so the round waits for the route to close.
set markers 0
set drc [open $reports/5_2_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts "eco: the route has $markers violations"
if {$markers} {
  puts "eco: no repair round while the route has violations"
} elseif {$setup_misses || $hold_misses} {
  unset_case_analysis [get_ports scan_en]
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -repair_tns 100 -max_passes 10
  }
  if {$hold_misses} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin 5
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # changed cells and their nets
  # Unchanged cells are locked while the new ones are legalized, then given back their status.
  set touched {}
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    } else {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_slack eco
}

save_stage 5_3_eco
report_checks -path_delay max -scenes slow -fields {slew cap fanout input_pins} -digits 1 > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout input_pins} -digits 1 > $reports/5_3_eco_hold.rpt
