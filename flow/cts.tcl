source $::env(PROJECT_ROOT)/flow/stage.tcl

read_corners
read_db $build/3_2_stitch.odb
read_constraints $project/constraints/art_top.func.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# macro clock pins
# The tree builder would put the memories on a tree of their own, clocked well before the flops
# around them, so their clock pins leave the net here and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[lsearch {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
    incr pins
  }
  if {!$pins} {
    error "cts: [$inst getName] has no clock pin"
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# clock trees
# LVT buffers give the tree its speed. The sinks are clustered so that the leaves stay short
# under the dense register rows of the lanes.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches
# The tree builder balances a gate's branch against the free-running tree only coarsely, and the
# gated registers came out about 250 ps ahead of the free ones, which left thousands of hold misses
# on the paths between them. Each gate's clock input therefore gets a chain of buffers that brings
# the mean arrival at its registers to that of the free-running registers.
proc clock_sinks {net} {
  set flops {}
  set gates {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend flops $inst
      }
    }
  }
  return [list $flops $gates]
}

proc mean_arrival {flops} {
  set total 0.0
  foreach inst $flops {
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $flops]}]
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain 0
lassign [clock_sinks [[$block findBTerm clk] getNet]] free gates
set target [mean_arrival $free]
puts [format "cts: %d free-running registers at %.1f ps, %d clock gates" [llength $free] $target [llength $gates]]
foreach pass {1 2} {
  foreach gate $gates {
    lassign [clock_sinks [[$gate findITerm GCLK] getNet]] gated nested
    if {![llength $gated]} {
      continue
    }
    set late [expr {$target - [mean_arrival $gated]}]
    set count [expr {int(round($late / 22.0))}]
    if {$count < 1} {
      continue
    }
    set input [$gate findITerm CLK]
    set source [$input getNet]
    $input disconnect
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr chain
      set buffer [odb::dbInst_create $block $delay_master clkdelay_$chain]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      set source [odb::dbNet_create $block clkdelay_net_$chain]
      $source setSigType CLOCK
      [$buffer findITerm Y] connect $source
    }
    $input connect $source
    if {$pass == 2} {
      puts [format "cts: %s had %.1f ps left after the first chain" [$gate getName] $late]
    }
  }
  estimate_parasitics -placement
}
foreach gate $gates {
  lassign [clock_sinks [[$gate findITerm GCLK] getNet]] gated nested
  if {[llength $gated]} {
    puts [format "cts: %-60s %5d registers at %.1f ps" [$gate getName] [llength $gated] [mean_arrival $gated]]
  }
}
puts "cts: $chain delay buffers ahead of the clock gates"

# Each memory clock pin joins the leaf net of the nearest free-running buffer of its own clock, so
# that it sees the same insertion delay as the request and output registers beside it. Leaves
# behind a clock gate are left out, since a closed gate would stop the memory.
proc free_running {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $root}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set flops 0
  foreach sink [[$output getNet] getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $inst
  }
}

foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set root [[lindex [$root_net getBTerms] 0] getName]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && [free_running [[$leaf findITerm A] getNet] $root]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no free-running leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
}
puts "cts: macro clock pins joined to the register tree"

# Port budgets count from the mean arrival at the registers, which the constraints take from the
# built tree once they are read again.
set ::clock_tree_built 1
read_constraints $project/constraints/art_top.func.sdc
set_propagated_clock [all_clocks]

# repair after the tree
# Shift paths from one flop's output to the next scan input are short, so scan_en is left free
# here, and hold repair covers them at functional speed, which is stricter than shift.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10

# The memories need about 50 ps of hold on every input. The kit's hold buffers are barred in
# general as weak drivers, and are allowed here for hold alone, where one replaces three buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 15 -max_utilization 70
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement -max_displacement {100 100}
check_placement -verbose
global_connect
save_stage 4_cts

# timing after the tree
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
foreach corner {slow fast} {
  puts [format "cts: %s setup %.3f ns, hold %.3f ns" $corner \
    [expr {[worst_slack -corner $corner -max] / 1000.0}] \
    [expr {[worst_slack -corner $corner -min] / 1000.0}]]
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout input_pins} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout input_pins} -digits 1 > $reports/4_cts_hold.rpt
