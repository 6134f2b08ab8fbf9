source $::env(PROJECT_ROOT)/flow/stage.tcl

read_corners
read_db $build/4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Port budgets count from the mean arrival at the registers, which the constraints take from the
# built tree once they are read again.
set ::clock_tree_built 1
read_constraints $project/constraints/art_top.func.sdc
set_propagated_clock [all_clocks]

# repair after the tree
# Shift paths from one flop's output to the next scan input are short, so scan_en is left free
# here, and hold repair covers them at functional speed, which is stricter than shift.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# tie cells
# One tie cell drove the buffers of the five address bits that are always low, and its wire's
# slew reached 2.29 ns at SS on the fourth pass's route. Each load now gets a tie cell of its own.
foreach port [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $port cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$pin
}

# flop drive
# Every scan flop comes from synthesis at the smallest drive, which the repair may not change. On
# the fourth pass's extracted route 3,978 pins broke the slew limit at SS. Of a sample of 1,287
# of their nets, 87% were driven by an SDFHx1 over a half-perimeter of 60 to 120 um, and the
# routes round the inner corner were about twice that long, so the placement estimates read 230
# ps where the extraction read 770. A flop whose output net spans more than 40 um gets the next
# drive of its Vt, and one beyond 70 um the third.
set db [ord::get_db]
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$span > 70.0} {
    $inst swapMaster [$db findMaster SDFHx3_ASAP7_75t_$vt]
  } elseif {$span > 40.0} {
    $inst swapMaster [$db findMaster SDFHx2_ASAP7_75t_$vt]
  } else {
    continue
  }
  incr resized
}
puts "repair: $resized flops given a stronger drive"

# slew and capacitance
# The margins cover the rest of the gap between the estimates and the extracted route. The gate
# clones of the clock-tree stage join their gate's test enable, a net of test_mode that case
# analysis holds constant, so the repair did not see it. With 204 loads over the block it reached
# 2.2 ns of slew on global-route wires, and the case is lifted while the repair runs.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

# hold
# The kit's delay cells are barred in general as weak drivers, and are allowed here for hold alone,
# where one replaces about three buffers. The first round stopped short on a few shift paths into
# free-running flops that sit among gated ones, so a second round runs on the legal placement.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -max_utilization 70
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -max_utilization 70
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
save_stage 4_2_repair

# timing after the tree
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew > $reports/4_2_repair_skew.rpt
foreach corner {slow fast} {
  puts [format "repair: %s setup %.3f ns, hold %.3f ns" $corner \
    [expr {[worst_slack -corner $corner -max] / 1000.0}] \
    [expr {[worst_slack -corner $corner -min] / 1000.0}]]
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout input_pins} -digits 1 > $reports/4_2_repair_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout input_pins} -digits 1 > $reports/4_2_repair_hold.rpt
