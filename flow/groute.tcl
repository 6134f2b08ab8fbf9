source $::env(PROJECT_ROOT)/flow/stage.tcl

read_corners
read_db $build/4_2_repair.odb
set ::clock_tree_built 1
read_constraints $project/constraints/art_top.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5

# global route
# Signals route on M2 to M7 and the clock on M4 to M7. M2 and M3 keep a quarter and a fifth of
# their tracks for the detailed router's pin access, and the upper layers a tenth. With a quarter
# on every layer, three congestion iterations left 11,259 GCells over capacity, with these
# figures 4,712, and ten iterations bring that to about 200.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.25 M3 0.20 M4 0.15 M5 0.10 M6 0.10 M7 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/5_1_groute_congestion.rpt
set routing [utl::teeStringEnd]

# overflow per layer, from the router's own table
set table [open $reports/5_1_groute_layers.txt w]
foreach line [split $routing "\n"] {
  if {[regexp {^(M\d|Total)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $line]} {
    puts $table $line
  }
}
close $table

# timing on global-route parasitics
# The scan enable is left free, as at the clock tree, and held low for the slew count, as in
# sign-off's functional mode.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc report_wires {stage} {
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    puts [format "groute: %s: %s setup %.3f ns, hold %.3f ns" $stage $corner \
      [expr {[worst_slack -corner $corner -max] / 1000.0}] \
      [expr {[worst_slack -corner $corner -min] / 1000.0}]]
  }
  set holds [sta::endpoint_violation_count min]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "groute: %s: %d hold endpoints, %d slew and %d capacitance misses" $stage $holds \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  unset_case_analysis [get_ports scan_en]
}
report_wires route

# repair on the router's wires
# On the fifth pass's global route the clock reached the registers of the inner corner up to 81
# ps later at FF than the placement estimates had it, since the tree's nets there run twice their
# half-perimeter, and 348 endpoints missed hold that the repair after the tree had met. Slew
# misses on these wires grew 2.2 times to sign-off on the fourth pass, and the fifth pass's
# extracted slew was up to 1.39 times that on these wires at the same pins. The repair here times
# the router's wires, with 15 ps of hold margin and a slew limit 30% under the library's. The
# resizer's own repair reroutes every change as it goes and had not passed its first endpoint
# after 20 minutes, so the changes are made in the database and the incremental router routes
# only the changed nets, which leaves the clock nets on their routes. Each round delays the hold
# endpoints, gives a slow driver the next drive of its kind, buffers a flop, delay cell or memory
# that cannot be resized, and buffers the far loads of a net whose driver was already resized.
set hold_margin 15.0
set slew_limit [expr {0.7 * 320.0}]

proc hold_endpoints {margin} {
  set found {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name $pin]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || [dict get $found $name] > $slack} {
        dict set found $name $slack
      }
    }
  }
  return $found
}

# The margin is a limit on the whole design for as long as the list is made. No command removes a
# design's limit, so it is then raised to 10 ns, which leaves the library's limits in force. The
# design's limit also covers the output ports, which the library's do not, so they are left out.
proc slew_pins {limit} {
  set_case_analysis 0 [get_ports scan_en]
  set_max_transition $limit [current_design]
  set report [file join $::reports 5_1_groute_slew_round.rpt]
  report_check_types -max_slew -violators > $report
  set_max_transition 10000.0 [current_design]
  unset_case_analysis [get_ports scan_en]
  set pins {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew]} {
      lappend pins $name $slew
    }
  }
  close $file
  return $pins
}

# The tree's nets are balanced by the clock-tree stage and keep their drivers.
proc clock_net {net} {
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    return 1
  }
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

proc stronger {master} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base size - vt]} {
    return ""
  }
  foreach next {2 3 4 5 6 8 10 11 12 13 16} {
    if {$next <= $size} {
      continue
    }
    foreach suffix {"" f} {
      set candidate [$::db findMaster ${base}x${next}${suffix}_ASAP7_75t_$vt]
      if {$candidate ne "NULL"} {
        return $candidate
      }
    }
  }
  return ""
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc delay_cells {need} {
  set cells {}
  while {$need > 30.0} {
    lappend cells HB4xp67_ASAP7_75t_R
    set need [expr {$need - 30.0}]
  }
  if {$need > 20.0} {
    lappend cells HB3xp67_ASAP7_75t_R
  } elseif {$need > 12.0} {
    lappend cells HB2xp67_ASAP7_75t_R
  } else {
    lappend cells HB1xp67_ASAP7_75t_R
  }
  return $cells
}

set delays 0
set buffers 0
set resized 0
set cells {}
set changes [open $reports/5_1_groute_repairs.txt w]
set resized_before {}
for {set round 1} {$round <= 6} {incr round} {
  set holds [hold_endpoints $hold_margin]
  set resize {}
  set split {}
  set far {}
  foreach {name slew} [slew_pins $slew_limit] {
    if {[get_ports -quiet $name] ne ""} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq "" || [clock_net $net]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set bigger [stronger [$master getName]]
    set net_key [sta::sta_to_db_net $net]
    if {[string match SDF* [$master getName]] || [string match HB* [$master getName]] || [$master isBlock]} {
      dict set split $net_key $iterm
    } elseif {$bigger ne "" && ![dict exists $resized_before [$inst getName]]} {
      if {![dict exists $resize [$inst getName]]} {
        dict set resize [$inst getName] $bigger
      }
    } elseif {$pin ne $driver} {
      # A driver that was already made stronger, or cannot be, leaves the wire's own delay, so the
      # loads over the limit get a buffer halfway between them and the driver.
      dict lappend far $net_key [sta::sta_to_db_pin $pin]
    }
  }
  # A delay cell costs two to three times as much at SS as it gives at FF, so an endpoint whose
  # setup slack cannot pay for that keeps its hold slack.
  set fixes {}
  set kept 0
  dict for {name slack} $holds {
    set need [expr {$hold_margin - $slack}]
    if {[get_property [get_pins $name] slack_max] < 3.0 * $need + 20.0} {
      incr kept
      continue
    }
    dict set fixes $name $need
  }
  puts "groute: round $round: [dict size $fixes] hold endpoints, $kept kept for setup,\
    [dict size $resize] drivers resized, [expr {[dict size $split] + [dict size $far]}] nets buffered"
  if {![dict size $fixes] && ![dict size $resize] && ![dict size $split] && ![dict size $far]} {
    break
  }

  global_route -start_incremental -allow_congestion -congestion_iterations 10
  dict for {name master} $resize {
    set inst [$block findInst $name]
    puts $changes "round $round resize $name [[$inst getMaster] getName] [$master getName]"
    $inst swapMaster $master
    dict set resized_before $name 1
    incr resized
  }
  dict for {net loads} $far {
    set name [$net getName]
    lassign [pin_location [$net getFirstOutput]] x y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [pin_location $iterm] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set count [llength $loads]
    set location [list [expr {($x + $sum_x / $count) / 2}] [expr {($y + $sum_y / $count) / 2}]]
    incr buffers
    puts $changes "round $round buffer $name halfway to $count loads"
    set buffer [add_cell BUFx4_ASAP7_75t_R wire_buffer_$buffers $location]
    set inner [odb::dbNet_create $block wire_buffer_net_$buffers]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  dict for {net driver} $split {
    set name [$net getName]
    incr buffers
    puts $changes "round $round buffer $name after [[$driver getInst] getName]"
    set buffer [add_cell BUFx4_ASAP7_75t_R wire_buffer_$buffers [pin_location $driver]]
    set inner [odb::dbNet_create $block wire_buffer_net_$buffers]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $inner
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  dict for {name need} $fixes {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    puts $changes [format "round %d delay %s %.1f ps" $round $name $need]
    foreach master [delay_cells $need] {
      incr delays
      dict incr cells $master
      set net [$iterm getNet]
      set delay [add_cell $master wire_hold_$delays [pin_location $iterm]]
      set inner [odb::dbNet_create $block wire_hold_net_$delays]
      $iterm disconnect
      $iterm connect $inner
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $inner
    }
  }
  detailed_placement -max_displacement {100 100}
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  report_wires "round $round"
}
close $changes
check_placement -verbose
dict for {master count} $cells {
  set size [$db findMaster $master]
  puts [format "groute: %d %s, %.2f um2" $count $master \
    [expr {$count * double([$size getWidth]) * [$size getHeight] / $dbu / $dbu}]]
}
puts "groute: $delays delay cells, $buffers buffers and $resized drivers resized on the router's wires"
save_stage 5_1_groute

report_checks -path_delay max -scenes slow -fields {slew cap fanout input_pins} -digits 1 > $reports/5_1_groute_setup.rpt
report_checks -path_delay min -scenes fast -fields {slew cap fanout input_pins} -digits 1 > $reports/5_1_groute_hold.rpt
set_case_analysis 0 [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/5_1_groute_electrical.rpt
