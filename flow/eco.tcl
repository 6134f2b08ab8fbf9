source $::env(PROJECT_ROOT)/flow/stage.tcl
source $project/flow/extraction.tcl

# sessions
# The stage runs in four sessions, each in a process of its own. The first reads the route and
# makes the threshold swaps and the delay cells at registers, as in the sign-off of commit fd26f9b.
# The second reads the first's database and gives the ports their buffers, repairs the nets over
# the slew limit at their drivers and puts the delay cells of memory pins. The third routes the
# nets at the second's markers again, and the fourth sizes drivers in place without a route. A
# second round in the first's process took up 822 nets in its incremental global route, every net
# through a GCell over capacity, against 339 that it asked for, and its detailed route carried the
# first round's markers.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set first [expr {$from eq "5_2_route"}]
set second [expr {$from eq "5_3_eco"}]
set third [expr {$from eq "5_4_eco"}]
set fourth [expr {$from eq "5_5_eco"}]

read_corners
read_db $build/$from.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports
file mkdir $reports

# extracted timing
# No estimate is made before the extracted parasitics are read. With placement estimates set, the
# repair stops after the incremental global route starts (EST-0104). The repair then times the
# nets that it changes by wire load models (EST-0027), and the figures after the round come from
# a new extraction.
read_extraction $build/$from.odb $build/$from.spef
set ::clock_tree_built 1
read_constraints $project/constraints/art_top.func.sdc
set_propagated_clock [all_clocks]
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "%s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [expr {[worst_slack -corner $corner -max] / 1000.0}] \
      [expr {[worst_slack -corner $corner -min] / 1000.0}]]
  }
  puts [format "%s: %d slew and %d capacitance misses" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_slack eco
report_check_types -max_slew -max_capacitance -violators > $reports/${to}_electrical_before.rpt

# A round runs only on a route with at most a few hundred violations. The round's own detailed
# route works on them along with the changed nets. With thousands, another detailed route of the
# whole block takes the better part of an hour an iteration and would only move them, so the
# routed database goes on to the threshold swaps alone, as it does with ECO_REPAIR set to 0.
# The second and fourth sessions read no markers. The first session's report counts those of its
# route's stopped first attempt, and of the 541 in the report of commit fd26f9b sign-off's routing
# check found one. The third session's route is the last.
set markers 0
set marked {}
if {$first || $third} {
  set drc [open $reports/${from}_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set marked $name 1
    }
  }
  close $drc
}
puts "eco: the route has $markers violations"
set repaired [expr {$first && $::env(ECO_REPAIR) >= 2 && $markers <= 300}]

# port registers
# Registers on a port path must stay within 5% of the period of the mean clock arrival. On the
# extracted tree of a routed trial the interface units near the clock's entry arrived up to 46 ps
# early, which the tree builder's placement estimates did not show. In the repair round the early
# registers of a leaf get a buffer of their own, and a register more than 30 ps late moves to the
# input of its leaf buffer, which can leave it early for a later round. Both stay behind their
# clock gate.
proc port_registers {} {
  set names [lmap port [all_inputs] {get_full_name $port}]
  set inputs [get_ports [lsearch -all -inline -not -regexp $names {^(clk|ring_clk)$}]]
  set found {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  set registers {}
  dict for {inst -} $found {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set clocks [get_property [get_pins $name/CLK] clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "clk"} {
      lappend registers $inst
    }
  }
  return $registers
}

# The mean is that of the port registers, as in sign-off's figure. The mean of all registers on
# the clock lay 5 ps later at FF on the third session's route.
proc clock_offsets {registers edge} {
  set arrivals [lmap inst $registers {get_property [get_pins [$inst getName]/CLK] $edge}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [lmap inst $registers arrival $arrivals {list $inst [expr {$arrival - $mean}]}]
}

proc report_port_registers {stage registers} {
  foreach {corner edge} {slow arrival_max_rise fast arrival_min_rise} {
    set offsets [lmap entry [clock_offsets $registers $edge] {lindex $entry 1}]
    set over [llength [lsearch -all -inline -not [lmap offset $offsets {expr {abs($offset) > 30.0}}] 0]]
    puts [format "%s: %s port registers from %.1f to %.1f ps of the mean, %d of %d beyond 30 ps" \
      $stage $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over [llength $offsets]]
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ports [port_registers]
report_port_registers "eco: route" $ports

# threshold swaps
# The kit's three threshold flavours of a cell share one layout but for the implant layers, so a
# swap changes no wire and the extracted parasitics stay valid. The driver of a pin over the slew
# limit and the cells of a path that misses setup at SS take the next faster flavour. The cells of a
# path that misses hold at FF take the next slower flavour where the setup slack through them is
# over 30 ps and their loads' slew stays under 80% of the limit. This session times FF a few
# picoseconds better than sign-off on some cells, hence the hold margin. The scan enable is left
# free throughout, which also covers the shift paths. The lists come from path enumeration after
# each round, since worst_slack kept stale values across replace_cell in a trial (-1.5 ns where no
# path missed setup).
set swap_hold_margin 10.0
set swap_setup_margin 5.0
set swap_setup_guard 30.0
set swap_slew_guard [expr {0.8 * 320.0}]
set swap_log [open $reports/${to}_swaps.txt w]
set swapped {faster 0 slower 0}

proc flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Clock cells, clock gates, memories and physical cells keep their flavour. The faster flavour of
# the driver of clknet_3_6_0_clk, whose three far leaves read 0.328 ns on the fifth pass's route,
# took them to 0.322 ns and moved their arrival by a few picoseconds.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slowest_load {pin} {
  set worst 0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

proc swap {pin step reason} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set name [flavour $master $step]
  if {$name eq "" || ![swappable $inst]} {
    return 0
  }
  replace_cell [$pin instance] [lindex [get_lib_cells */$name] 0]
  if {$step < 0 && [slowest_load $pin] > $::swap_slew_guard} {
    replace_cell [$pin instance] [lindex [get_lib_cells */$master] 0]
    return 0
  }
  puts $::swap_log "$reason [$inst getName] $master $name"
  dict incr ::swapped [expr {$step > 0 ? "faster" : "slower"}]
  return 1
}

proc path_outputs {path_end} {
  set outputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  return $outputs
}

proc electrical_pins {} {
  set report $::reports/${::to}_swap_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $file
  return $pins
}

# A driver made faster for slew is not made slower again for hold. Path ends go stale when a cell
# is replaced, so each list is read out before the first swap.
set slew_drivers {}
proc threshold_swaps {stage} {
  for {set round 1} {$round <= 4} {incr round} {
    set before $::swapped
    foreach name [electrical_pins] {
      if {[get_ports -quiet $name] ne ""} {
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
      if {$driver ne "" && [swap $driver 1 "$stage round $round electrical $name"]} {
        dict set ::slew_drivers [get_full_name [$driver instance]] 1
      }
    }
    set setup_paths [lmap path_end [find_timing_paths -path_delay max -corner slow \
        -slack_max $::swap_setup_margin -group_path_count 10000 -endpoint_path_count 1] {
      list [get_full_name [get_property $path_end endpoint]] [path_outputs $path_end]
    }]
    foreach entry $setup_paths {
      lassign $entry endpoint outputs
      foreach pin $outputs {
        swap $pin 1 "$stage round $round setup $endpoint"
      }
    }
    set hold_paths [lmap path_end [find_timing_paths -path_delay min -corner fast \
        -slack_max $::swap_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      list [get_full_name [get_property $path_end endpoint]] [path_outputs $path_end]
    }]
    foreach entry $hold_paths {
      lassign $entry endpoint outputs
      foreach pin $outputs {
        if {[get_property $pin slack_max] > $::swap_setup_guard
            && ![dict exists $::slew_drivers [get_full_name [$pin instance]]]} {
          swap $pin -1 "$stage round $round hold $endpoint"
        }
      }
    }
    puts [format "eco: %s swap round %d: %d setup and %d hold endpoints within margin, %d swaps faster and %d slower in all" \
      $stage $round [llength $setup_paths] [llength $hold_paths] [dict get $::swapped faster] [dict get $::swapped slower]]
    if {$::swapped eq $before} {
      break
    }
  }
}
unset_case_analysis [get_ports scan_en]
threshold_swaps route

# nets over the limits
# A pin still over the slew or capacitance limit after the swaps is repaired in the round at its
# net's driver. On the fifth pass's route they were long nets of the return crossbar's row
# registers, of delay cells placed far from their loads in the crowded inner corner, and of small
# buffers with ten loads.
proc long_wires {} {
  set wires {}
  foreach name [electrical_pins] {
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set wires [get_full_name $net] [get_full_name $driver]
    }
  }
  return $wires
}
set long_wires [long_wires]
puts "eco: [dict size $long_wires] nets over the slew or capacitance limit after the swaps"
if {!$second || $::env(ECO_REPAIR) < 1} {
  set long_wires {}
}

# hold endpoints
# The endpoints that still miss hold after the swaps, mostly scan inputs and memory data inputs,
# have hundreds of picoseconds of setup slack at SS, so a delay cell repairs them. A register
# takes it at its pin in the first session. A memory pin takes it in the second, at the input of
# its driver, an inverter in the rows, since the memories' nearest rows lie across a channel under
# a placement blockage, and in a trial with the cells at the memory pins 652 of the 911 route
# markers after iteration 2 lay on their nets. This session times both corners within a picosecond
# of sign-off on the fifth pass's route, hence the small margin.
set hold_margin {fast 4.0 slow 4.0}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc hold_endpoints {} {
  set ends {}
  foreach {corner margin} $::hold_margin {
    set found [lmap path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      list [get_property $path_end endpoint] [get_property $path_end slack]
    }]
    foreach entry $found {
      lassign $entry pin slack
      if {![$pin is_top_level_port]
          && (!$::first || ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock])} {
        dict lappend ends [get_full_name $pin] $corner $slack
      }
    }
  }
  return $ends
}

proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc hold_target {pin} {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    return [list $pin {*}[pin_center $pin]]
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if {$driver eq "" || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
    return ""
  }
  set master [[sta::sta_to_db_inst [$driver instance]] getMaster]
  set inputs [get_pins -of_objects [$driver instance] -filter "direction==input"]
  if {[$master isBlock] || [$master isSequential] || [llength $inputs] != 1} {
    return ""
  }
  return [list [lindex $inputs 0] {*}[pin_center [lindex $inputs 0]]]
}
set hold_ends [hold_endpoints]
puts "eco: [dict size $hold_ends] hold endpoints within the margin after the swaps"

# sizes
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
# Each corner's library lists the cell, so the sizes are kept once by name.
proc larger_sizes {master} {
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $master -> base - vt]} {
    return {}
  }
  set current [[[ord::get_db] findMaster $master] getWidth]
  set sizes {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name] && ![string match $pattern $master]} {
        set allowed 0
      }
    }
    set width [[[ord::get_db] findMaster $name] getWidth]
    if {$allowed && $width > $current} {
      dict set sizes $name $width
    }
  }
  return [lmap entry [lsort -integer -index 1 [lmap {name width} $sizes {list $name $width}]] {lindex $entry 0}]
}


# ECO_REPAIR 1 runs the round of each session, and 2 also runs the full repair below in the first,
# whose route did not converge on the fourth pass. The first session routes the nets at the
# route's markers again. On the fifth pass's route the first session's detailed route shortened
# the wires of three memory outputs near its new cells, and their hold went from +4.4 ps to
# -16.1 ps at SS, which the second session repairs.
set rerouted [expr {$::env(ECO_REPAIR) >= 1 && $markers <= 300 && !$fourth
  && ($second || $repaired || ([dict size $hold_ends] && !$third) || $markers)}]
set hold_count 0
set hold_cell_at {}
set prefix [dict get {5_3_eco eco 5_4_eco eco_second 5_5_eco eco_third 5_6_eco eco_fourth} $to]
if {$rerouted} {
  # cells and connections before the round
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  proc connections {net} {
    lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [connections $net]
    }
  }

  # repair round
  # The global router records the nets that the round changes. Its layer adjustments and
  # congestion iterations are those of the global route, and are set when the incremental route
  # starts. The router also takes up every net through a GCell over capacity, and with the default
  # 50 iterations it had not ended after 44 minutes.
  foreach {layer adjustment} {M2 0.25 M3 0.20 M4 0.15 M5 0.10 M6 0.10 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -allow_congestion -congestion_iterations 10

  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  if {$second} {
    # port buffers
    # Sign-off wants a buffer at each port that switches, and placement repair left 16 ports of the
    # fifth pass on combinational logic. Registers, macros, buffers and delay cells may stand on a
    # port's net. Such an input gets a buffer at its pin that takes over every load, and such an
    # output a buffer at its pin from its driver. The port keeps a net of its own name, since a net
    # that keeps a port's name without the port reads as that port in a written netlist.
    set buffered {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      set name [$bterm getName]
      if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk}} {
        continue
      }
      set logic 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isSequential] && ![$master isBlock]} {
          incr logic
        }
      }
      if {!$logic} {
        continue
      }
      lappend buffered $name
      set box [$bterm getBBox]
      set buffer [odb::dbInst_create $block $buffer_master port_buffer_[llength $buffered]]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      set inner [odb::dbNet_create $block port_buffer_net_[llength $buffered]]
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
      } else {
        $net rename port_buffer_input_[llength $buffered]
        $inner rename $name
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        $bterm disconnect
        $bterm connect $inner
      }
    }
    puts "eco: [llength $buffered] ports given a buffer: [join $buffered {, }]"
  }

  if {$repaired} {
    set balance 0
    set raised 0
    foreach round {1 2 3} {
      set early {}
      foreach entry [clock_offsets $ports arrival_max_rise] {
        lassign $entry inst offset
        set net [[$inst findITerm CLK] getNet]
        if {$offset < -30.0} {
          dict lappend early [$net getName] $inst
        } elseif {$offset > 30.0 && $round == 1} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
          }
          set clock [$inst findITerm CLK]
          $clock disconnect
          $clock connect [[[$driver getInst] findITerm A] getNet]
          incr raised
        }
      }
      dict for {name members} $early {
        set sum_x 0
        set sum_y 0
        set loads {}
        foreach inst $members {
          lassign [$inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          lappend loads [get_pins [$inst getName]/CLK]
        }
        incr balance
        set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -load_pins $loads \
          -location $location -buffer_name port_clock_$balance -net_name port_clock_net_$balance
      }
      foreach net [$block getNets] {
        if {[string match port_clock_net_* [$net getName]]} {
          $net setSigType CLOCK
        }
      }
      report_port_registers "eco: balance round $round, $balance buffers, $raised raised" $ports
    }

    # slew and capacitance
    # The repair reads the extracted wires, as sign-off does, so its margins are small. On the
    # fourth pass's route, margins of 20% gave 3,663 buffers on 2,271 nets, and the round's detailed
    # route then reached 74,510 violations at 80% of its first iteration.
    repair_design -slew_margin 5 -cap_margin 5

    # setup
    # Removing a buffer merges two nets, whose detailed routes the incremental global router cannot
    # join (GRT-0703), so setup repair keeps the buffers.
    repair_timing -setup -skip_buffer_removal -repair_tns 100 -max_passes 10

    # hold
    # The delay cells are allowed for hold alone, as after the tree. The margin covers the FF paths
    # that the two-corner session reads better than sign-off does.
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing -hold -hold_margin 10 -max_utilization 70
    set_dont_use $::env(DONT_USE_CELLS)
  }

  # drivers of nets over the limits
  # A logic driver takes the smallest larger size of its cell that brings every pin of its net
  # under 90% of the slew limit, judged on the extracted wires, which stay valid while only the
  # driver changes. Where no size does, and on the nets of registers and delay cells, the wire
  # itself is too long. The loads beyond half the net's reach then get a BUFx6f halfway between the
  # driver and their centre, and the register's clock net is not routed again. On the fifth pass's
  # route a BUFx6f at the driver of such a net left its far loads at up to 0.503 ns, since the
  # wire's resistance sets their slew, and one at the far loads' centre left the driver a wire as
  # long as before.
  set slew_target [expr {0.9 * 320.0}]
  set sized 0
  set wire_buffers 0
  dict for {name driver_name} $long_wires {
    set net [get_nets $name]
    set driver [get_pins $driver_name]
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    set before [net_slew $net]
    set sizes {}
    if {![[$inst getMaster] isSequential] && ![string match HB* $master]} {
      set sizes [larger_sizes $master]
    }
    set best [list $master $before]
    foreach size $sizes {
      replace_cell [$driver instance] [lindex [get_lib_cells */$size] 0]
      set slew [net_slew $net]
      if {$slew < [lindex $best 1]} {
        set best [list $size $slew]
      }
      if {$slew < $slew_target} {
        break
      }
    }
    if {[lindex $best 1] < $slew_target} {
      replace_cell [$driver instance] [lindex [get_lib_cells */[lindex $best 0]] 0]
      incr sized
      puts [format "eco: %s sized from %s to %s, slew %.0f to %.0f ps" $name $master \
        [lindex $best 0] $before [lindex $best 1]]
      continue
    }
    replace_cell [$driver instance] [lindex [get_lib_cells */$master] 0]
    incr wire_buffers
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [pin_center $driver] dx dy
    set distances [lmap load $loads {
      lassign [pin_center $load] lx ly
      expr {abs($lx - $dx) + abs($ly - $dy)}
    }]
    set reach [tcl::mathfunc::max {*}$distances]
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads distance $distances {
      if {$distance > 0.5 * $reach} {
        lappend far $load
        lassign [pin_center $load] lx ly
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
      }
    }
    set location [list [expr {($dx + $sum_x / [llength $far]) / 2.0}] [expr {($dy + $sum_y / [llength $far]) / 2.0}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins $far -location $location \
      -buffer_name eco_wire_buffer_$wire_buffers -net_name eco_wire_net_$wire_buffers
    puts [format "eco: %s, %d of %d loads beyond %.0f um take a repeater at %.1f %.1f, slew %.0f ps before, %.0f ps with %s" \
      $name [llength $far] [llength $loads] [expr {0.5 * $reach}] {*}$location $before {*}[lreverse $best]]
  }
  puts "eco: $sized drivers sized and $wire_buffers buffers on long wires"
  set hold_ends [expr {$third ? {} : [hold_endpoints]}]

  # delay cells at hold endpoints
  # Each endpoint within the margin gets the smallest delay cell, and in later rounds its delay
  # cell takes the next size, or a second one when the largest is not enough. The new nets have no
  # parasitics until the round's extraction, so the cells' delays read a little low.
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  for {set round 1} {$round <= 6 && [dict size $hold_ends]} {incr round} {
    dict for {name slacks} $hold_ends {
      set pin [get_pins $name]
      set target [hold_target $pin]
      if {$target eq ""} {
        puts "eco: hold endpoint $name left alone, with no driver of one input in the rows"
        continue
      }
      lassign $target load x y
      if {[get_property $load slack_max] < 150.0} {
        puts "eco: hold endpoint $name left alone, with [get_property $load slack_max] ps of setup slack"
        continue
      }
      if {[dict exists $hold_cell_at $name]} {
        set cell [get_cells [dict get $hold_cell_at $name]]
        set index [lsearch $hold_cells [get_name [get_lib_cells -of_objects $cell]]]
        if {$index >= 0 && $index < [llength $hold_cells] - 1} {
          replace_cell $cell [lindex [get_lib_cells */[lindex $hold_cells [expr {$index + 1}]]] 0]
          continue
        }
      }
      incr hold_count
      insert_buffer -buffer_cell [lindex $hold_cells 0] -net [get_nets -of_objects $load] -load_pins $load \
        -location [list $x $y] -buffer_name ${prefix}_hold_$hold_count -net_name ${prefix}_hold_net_$hold_count
      set cell [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"] 0]
      dict set hold_cell_at $name [get_full_name [$cell instance]]
    }
    set hold_ends [hold_endpoints]
    puts "eco: hold round $round, $hold_count delay cells, [dict size $hold_ends] endpoints still within the margin"
  }
  set_dont_use $::env(DONT_USE_CELLS)

  # changed cells and nets
  # New and resized cells are legalized among the others, which stay locked, and every net whose
  # pins changed is routed again.
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins $name] || [dict get $pins $name] ne [connections $net])} {
      dict set touched $name $net
    }
  }
  set status {}
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$master getName]} {
      dict set status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      continue
    }
    if {![dict exists $masters $name]} {
      dict incr added [$master getName]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {cell count} $added {
    set master [[ord::get_db] findMaster $cell]
    puts [format "eco: the round added %d %s, %.2f um2" $count $cell \
      [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }

  # placement of new and resized cells
  # Only the fillers and decaps near a changed cell give their room, so that the rest of the
  # routed block keeps its cells. The window grows until every changed cell has a legal site, since
  # in a trial on the fifth pass's route one delay cell in the inner corner found none within 8 um.
  set changed {}
  foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]] && [$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend fillers "[expr {[$box yMin] / 270}] [expr {[$box xMin] / 1000}]" $inst
    }
  }
  proc clear_room {cells reach} {
    set rows [expr {max(1, $reach / 2)}]
    foreach inst $cells {
      lassign [$inst getLocation] x y
      set x0 [expr {$x - $reach * 1000}]
      set x1 [expr {$x + $reach * 1000}]
      set y0 [expr {$y - $rows * 270 - 30}]
      set y1 [expr {$y + ($rows + 1) * 270 + 30}]
      for {set row [expr {$y0 / 270 - 1}]} {$row <= $y1 / 270 + 1} {incr row} {
        for {set column [expr {$x0 / 1000 - 2}]} {$column <= $x1 / 1000 + 1} {incr column} {
          if {![dict exists $::fillers "$row $column"]} {
            continue
          }
          set kept {}
          foreach filler [dict get $::fillers "$row $column"] {
            set box [$filler getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
              odb::dbInst_destroy $filler
            } else {
              lappend kept $filler
            }
          }
          dict set ::fillers "$row $column" $kept
        }
      }
    }
  }
  set origin {}
  foreach inst $changed {
    dict set origin [$inst getName] [$inst getLocation]
  }
  set unplaced $changed
  foreach reach {2 4 8 16 32} {
    foreach inst $changed {
      $inst setLocation {*}[dict get $origin [$inst getName]]
    }
    clear_room $unplaced $reach
    utl::teeStringBegin
    set failed [catch {detailed_placement -max_displacement [list [expr {$reach + 4}] [expr {int(ceil(max(1, $reach / 2) * 0.27 + 1))}]]}]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set unplaced [lmap {- name} [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $log] {$block findInst $name}]
    puts "eco: [llength $unplaced] changed cells without a legal site within $reach um"
  }
  check_placement -verbose
  dict for {name placement} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $placement
    }
  }

  # filler
  # A decap draws M1 inside its outline, so the cleared gaps take fillers only, and no new M1 but
  # the new cells' own stands beside the wires that are kept.
  filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  global_connect

  # nets at the route's markers
  # The router's last iterations left these where they were, so their wires are drawn afresh
  # with the changed nets. The supply nets keep their grid.
  dict for {name -} $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }

  # route of the changed nets
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
  set_thread_count $::env(ROUTE_THREADS)

  # The router can stop on a pin without an access point (DRT-1231) on a net that the round did
  # not touch. That net's wires are destroyed as well and the route is run again. On the fifth
  # pass's route every round stopped once on the scan enable pin of
  # g_lane[0].u_lane.slot_valid[6], with fillers or decaps in the cleared gaps alike, and the
  # retry went on counting the first attempt's markers among its own.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/${to}_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set stopped {}
    foreach line [split $log "\n"] {
      if {![string match {\[ERROR DRT-*} $line]} {
        continue
      }
      foreach {- pin} [regexp -all -inline {([^\s(]+/[^\s(.]+)} $line] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set stopped [[$iterm getNet] getName] [$iterm getNet]
        }
      }
      foreach {- name} [regexp -all -inline {net (\S+?)\.?(?:\s|$)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
          dict set stopped $name $net
        }
      }
    }
    if {$attempt >= 3 || [dict size $stopped] == 0} {
      error "eco: detailed route stopped ($message) with no net to route again"
    }
    dict for {name net} $stopped {
      puts "eco: $message on net $name, whose wires are destroyed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # timing of the round's route
  # The routed round keeps a database of its own name, since make deletes the stage's target when
  # the stage is stopped, and a run stopped after its route lost the route that way.
  save_stage ${to}_routed
  read_extraction $build/${to}_routed.odb $build/${to}_routed.spef
  threshold_swaps round
  puts "eco: the round leaves [dict size [hold_endpoints]] hold endpoints within the margin and [dict size [long_wires]] nets over the limits"
} else {
  puts "eco: no round, with $markers route violations and ECO_REPAIR $::env(ECO_REPAIR)"
}

# drivers over the slew limit in place
# After the last route, in the fourth session, the driver of a net still over the slew limit, a clock buffer among them,
# takes a larger size of its own flavour or the next faster one at its own origin. Its routed
# wires stay, so each access point of the old pins must lie inside the new cell's pins, and only
# fillers and decaps may stand where the cell grows. The smallest size that brings the net 1.5 ps
# under the limit is kept if it takes the worst hold at neither corner below 2 ps, or below its
# value before where that is lower, and brings the latest port register's clock no later after
# the port registers' mean, at the early or the late arrival. The gap beside it takes fillers. The
# second session read the 65 slew misses of commit fd26f9b's route at the count and the worst
# value, 0.507 ns, that sign-off gave, hence the small margin. On the third session's
# route a BUFx24 of the faster flavour at clknet_3_6_0_clk took the latest port register at FF
# from 54.5 to 55.7 ps after the mean in sign-off, against its limit of 55.6 ps. At commit 9d2eb01 the
# round routed a clock net again with its larger driver, and the new wires were 18 ps slower at
# the far leaves than the old ones.
proc access_covered {inst master} {
  foreach iterm [$inst getITerms] {
    set mterm [$master findMTerm [[$iterm getMTerm] getName]]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {$mterm eq "NULL"} {
      return 0
    }
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
      return 0
    }
    foreach point $points {
      lassign [$point getPoint] x y
      set inside 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq [$point getLayer]
              && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            set inside 1
          }
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

proc room_for {inst master} {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set x1 [expr {$x + [$master getWidth]}]
  set fillers {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]
        || [$other_box xMax] <= $x || [$other_box xMin] >= $x1} {
      continue
    }
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
      return ""
    }
    lappend fillers $other
  }
  return [list $fillers]
}

proc port_lateness {} {
  lmap edge {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap inst $::ports {get_property [get_pins [$inst getName]/CLK] $edge}]
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
  }
}

# find_timing_paths gives the worst path of each path group, and the first is not the worst one.
# A path that it gave is freed by its next call.
proc worst_slack_of {kind corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -corner $corner] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_hold {} {
  expr {min([worst_slack_of min slow], [worst_slack_of min fast])}
}

if {$fourth && $::env(ECO_REPAIR) >= 1} {
  set slow_nets {}
  foreach name [electrical_pins] {
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver ne ""} {
      dict set slow_nets [get_full_name $net] [get_full_name [$driver instance]]
    }
  }
  dict for {name driver_name} $slow_nets {
    set net [get_nets $name]
    set inst [$block findInst $driver_name]
    set master [[$inst getMaster] getName]
    set before [net_slew $net]
    set hold_before [worst_hold]
    set hold_floor [expr {min($hold_before, 2.0)}]
    set late_before [port_lateness]
    set candidates [larger_sizes $master]
    set faster [flavour $master 1]
    if {$faster ne ""} {
      lappend candidates {*}[larger_sizes $faster]
    }
    set chosen ""
    foreach size $candidates {
      set new [[ord::get_db] findMaster $size]
      if {![access_covered $inst $new] || [room_for $inst $new] eq ""} {
        puts "eco: net $name left without $size, whose pins or outline do not fit the route"
        continue
      }
      replace_cell $driver_name [lindex [get_lib_cells */$size] 0]
      set slew [net_slew $net]
      set hold [worst_hold]
      set late [port_lateness]
      puts [format "eco: net %s with %s in place, slew %.1f ps, worst hold %.1f ps, latest port register %.2f and %.2f ps after the mean, %.2f and %.2f ps before" \
        $name $size $slew $hold {*}$late {*}$late_before]
      if {$slew < 320.0 - 1.5 && $hold >= $hold_floor
          && [lindex $late 0] <= [lindex $late_before 0] && [lindex $late 1] <= [lindex $late_before 1]} {
        set chosen $size
        break
      }
      replace_cell $driver_name [lindex [get_lib_cells */$master] 0]
    }
    if {$chosen eq ""} {
      puts [format "eco: net %s left at %.1f ps with %s" $name $before $master]
      continue
    }
    foreach filler [lindex [room_for $inst [$inst getMaster]] 0] {
      odb::dbInst_destroy $filler
    }
    puts [format "eco: net %s sized in place from %s to %s, slew %.1f to %.1f ps" $name $master $chosen $before [net_slew $net]]
  }
  filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  global_connect
}
# latest port register
# In the fourth session, while the latest port register lies more than 50 ps after the port
# registers' mean at either arrival, the clock cells above it that lie above no other port
# register take the next faster flavour, from the register up, one at a time. A swap changes no
# wire. It is kept if the worst hold stays at 2 ps or above, or at its value before where that is
# lower, and the worst setup at SS stays met. The limit is 55.55 ps, and 50 ps leaves room for
# sign-off's extraction, which read this register 0.1 ps apart from this session on the third
# session's route and 1.5 ps apart between two routes. There g_bank[1].u_bank.write_line[219] lay
# 55.75 ps late at FF, alone under its leaf buffer, behind five delay buffers that the tree
# builder put in before the route made its leaf net 105 ps slower.
proc clock_cells {inst} {
  set cells {}
  set pin [get_pins [$inst getName]/CLK]
  while {[set net [get_nets -quiet -of_objects $pin]] ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    lappend cells $name
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name/A]
    }
    if {$pin eq ""} {
      break
    }
  }
  return $cells
}

proc latest_port_register {} {
  set latest ""
  set worst -1e9
  foreach edge {arrival_max_rise arrival_min_rise} {
    foreach entry [clock_offsets $::ports $edge] {
      lassign $entry inst offset
      if {$offset > $worst} {
        set latest $inst
        set worst $offset
      }
    }
  }
  return [list $latest $worst]
}

proc register_lateness {inst} {
  lmap edge {arrival_max_rise arrival_min_rise} {
    lindex [lsearch -exact -inline -index 0 [clock_offsets $::ports $edge] $inst] 1
  }
}

proc worst_setup {} {
  worst_slack_of max slow
}

if {$fourth && $::env(ECO_REPAIR) >= 1} {
  set above {}
  foreach inst $ports {
    foreach name [clock_cells $inst] {
      dict incr above $name
    }
  }
  set late_limit 50.0
  set tried {}
  while {[lindex [set latest [latest_port_register]] 1] > $late_limit} {
    set inst [lindex $latest 0]
    if {[dict exists $tried $inst]} {
      puts [format "eco: %s left %.2f ps after the port registers' mean" [$inst getName] [lindex $latest 1]]
      break
    }
    dict set tried $inst 1
    foreach name [clock_cells $inst] {
      if {[dict get $above $name] > 1} {
        break
      }
      set master [get_property [get_cells $name] ref_name]
      set faster [flavour $master 1]
      if {$faster eq ""} {
        continue
      }
      set hold_floor [expr {min([worst_hold], 2.0)}]
      set setup_floor [expr {min([worst_setup], 0.0)}]
      replace_cell $name [lindex [get_lib_cells */$faster] 0]
      set hold [worst_hold]
      set setup [worst_setup]
      set late [register_lateness $inst]
      puts [format "eco: clock cell %s from %s to %s, %s %.2f and %.2f ps after the mean, worst hold %.1f ps, worst setup %.1f ps" \
        $name $master $faster [$inst getName] {*}$late $hold $setup]
      if {$hold < $hold_floor || $setup < $setup_floor} {
        replace_cell $name [lindex [get_lib_cells */$master] 0]
        continue
      }
      puts $swap_log "lateness $name $master $faster"
      if {[tcl::mathfunc::max {*}$late] <= $late_limit} {
        break
      }
    }
  }
}
close $swap_log

save_stage $to

# timing of the new route
set_case_analysis 0 [get_ports scan_en]
report_slack eco
report_port_registers "eco: after the round" $ports
report_check_types -max_slew -max_capacitance -violators > $reports/${to}_electrical.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout input_pins} -digits 1 > $reports/${to}_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout input_pins} -digits 1 > $reports/${to}_hold.rpt
