source $::env(PROJECT_ROOT)/flow/stage.tcl

read_libraries
read_verilog $build/synth.v
link_design art_top
read_constraints $project/constraints/art_top.func.sdc

# outline
# The die is an L: the northeast notch, 40% of the width by 45% of the height, is left to the
# flash ECC block. The core keeps a margin of four rows inside every edge. The outline is a trial
# until RTL freeze, so the Makefile passes it in.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set notch_x [expr {$die_width * 0.60}]
set notch_y [expr {$die_height * 0.55}]
set margin 1.08
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $margin $margin $core_right $margin $core_right $core_notch_y $core_notch_x $core_notch_y $core_notch_x $core_top $margin $core_top]
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Rows snap the core to the site grid, so the macros are placed against the core as made.
set core [$block getCoreArea]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# notch keep-out
# No rows are made in the notch, and a placement blockage and an obstruction on every routing
# layer keep cells and wires out of it too.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# grids
# Macro pins are horizontal M4 stubs, so a macro's y sits on the M4 track pitch. Its x sits on
# the placement site.
set site_width 0.054
set track_pitch 0.048

proc snap {value step direction} {
  set count [expr {$value / $step}]
  if {$direction eq "up"} {
    set count [expr {ceil($count - 1e-6)}]
  } else {
    set count [expr {floor($count + 1e-6)}]
  }
  return [expr {round($count) * $step}]
}

proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc find_instances {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# node store
# Each bank's two macros face a channel with their pins, the left one mirrored. The channel is a
# placement keep-out that carries only the macros' pin wiring. Banks stand back to back, the north
# row from the west edge toward the notch with its mouths facing down, the south row on the south
# edge ending at the east edge with its mouths facing up, so that bank 7 is the farthest. The
# clock, address and enable pins lie at one end of a macro's edge, so the north row is also
# mirrored top to bottom to bring them to its mouth, half a track off the grid so that the pins
# stay on the M4 tracks.
set ram_width 16.72
set ram_height 84.0
set channel 13.5
set banks {}
foreach inst [find_instances fakeram_256x128] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "floorplan: [$inst getName] is in no bank"
  }
  dict lappend banks $bank $inst
}
if {[dict size $banks] != 8} {
  error "floorplan: [dict size $banks] banks found, 8 expected"
}

# The placer also spreads cells where no row is, and a cell left deep in a channel is then too far
# from any row to be legalized, so every channel gets a placement blockage.
proc keep_out {x0 y0 x1 y1} {
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
  odb::dbBlockage_create $::block {*}$box
}

# the half with line bits 127:0 goes west
proc place_bank {macros x y flip} {
  lassign [lsort -dictionary [lmap inst $macros {$inst getName}]] low high
  if {[string match "*low*" $high]} {
    lassign [list $high $low] low high
  }
  lassign [expr {$flip ? "R180 MX" : "MY R0"}] west east
  set x [snap $x $::site_width up]
  place_memory [$::block findInst $low] $x $y $west
  set channel_x [expr {$x + $::ram_width}]
  set x [snap [expr {$x + $::ram_width + $::channel}] $::site_width up]
  place_memory [$::block findInst $high] $x $y $east
  keep_out $channel_x $y $x [expr {$y + $::ram_height}]
  return [expr {$x + $::ram_width}]
}

set north_y [expr {[snap [expr {$core_top - $ram_height}] $track_pitch down] - $track_pitch / 2}]
set x $margin
foreach bank {0 1 2 3} {
  set x [place_bank [dict get $banks $bank] $x $north_y 1]
}

set south_y [snap $margin $track_pitch up]
set bank_width [expr {2 * $ram_width + $channel + 2 * $site_width}]
set south_x [expr {$core_right - 4 * $bank_width}]
set x $south_x
foreach bank {4 5 6 7} {
  set x [place_bank [dict get $banks $bank] $x $south_y 0]
}
if {$x > $core_right} {
  error "floorplan: the south row ends at $x, beyond the core edge at $core_right"
}

# context store
# The four macros stand side by side in the host region in two pairs, each pair facing a channel
# of its own.
set file_width 8.36
set file_height 28.0
set file_channel 8.0
set slots {}
foreach inst [find_instances fakeregfile_64x64] {
  if {![regexp {g_macro\\?\[(\d)\\?\]} [$inst getName] -> slot]} {
    error "floorplan: [$inst getName] is in no context store slot"
  }
  dict set slots $slot $inst
}
set x 60.48
set y [snap 30.0 $track_pitch up]
foreach {left right} {0 1 2 3} {
  set x [snap $x $site_width up]
  if {[dict exists $slots $left]} {
    place_memory [dict get $slots $left] $x $y MY
  } else {
    puts "Warning: floorplan: context store macro $left is missing"
  }
  set channel_x [expr {$x + $file_width}]
  set x [snap [expr {$x + $file_width + $file_channel}] $site_width up]
  keep_out $channel_x $y $x [expr {$y + $file_height}]
  if {[dict exists $slots $right]} {
    place_memory [dict get $slots $right] $x $y R0
  } else {
    puts "Warning: floorplan: context store macro $right is missing"
  }
  set x [expr {$x + $file_width}]
}

# rows and taps
# The row halo is half a channel, so that no row is left inside a channel.
set halo_x [expr {$channel / 2 + $site_width}]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $margin

# pins
# Each edge takes its interface in a fixed order, one pin every few tracks, on M4 along the west
# edge and on M5 along the south and north edges.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $bits]
  }
  return $names
}

proc place_edge_pins {names edge start step} {
  set placed {}
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.24 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.24} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer M5 -location [list $position $::die_height] -pin_size {0.024 0.24} -force_to_die_boundary
      }
    }
    lappend placed [list $name $position]
    set position [expr {$position + $step}]
  }
  return $placed
}

proc track {value} {
  return [expr {[snap [expr {$value - 0.012}] $::track_pitch down] + 0.012}]
}

# west edge: the core clock and reset at the middle, result and lookup handshake above them,
# the key and node writes below
set west_step [expr {6 * $track_pitch}]
set clock_y [track [expr {$die_height / 2}]]
set above [port_names {result_valid result_ready result_tag* result_status* result_value* lookup_valid lookup_ready lookup_tag*}]
set below [port_names {lookup_key* node_wr_valid node_wr_ready node_wr_addr* node_wr_data*}]
set west_order [place_edge_pins [lreverse $above] west [expr {$clock_y + $west_step}] $west_step]
set west_order [concat $west_order [place_edge_pins {rst_n clk} west [expr {$clock_y - $west_step}] $west_step]]
set below_step [expr {5 * $track_pitch}]
set west_order [concat $west_order [place_edge_pins [lreverse $below] west [track [expr {$clock_y - 2 * $west_step - [llength $below] * $below_step}]] $below_step]]
set lowest [lindex [lsort -real -index 1 $west_order] 0 1]
if {$lowest < $margin} {
  error "floorplan: west pins reach down to $lowest"
}

# south edge: the AXI4 read master, west of the south bank row
set south_names [port_names {axi_arvalid axi_arready axi_araddr* axi_arid* axi_rvalid axi_rready axi_rid* axi_rresp* axi_rlast axi_rdata*}]
set south_step [expr {7 * $track_pitch}]
set south_end [expr {$south_x - $halo_x}]
set south_start [track [expr {$south_end - [llength $south_names] * $south_step}]]
if {$south_start < $margin} {
  error "floorplan: AXI4 pins need [expr {[llength $south_names] * $south_step}] um west of the south row"
}
place_edge_pins $south_names south $south_start $south_step

# north edge: the ring at the east end beside the notch, test and scan west of it
set north_step [expr {8 * $track_pitch}]
set ring_names [port_names {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data* ring_out_valid ring_out_ready ring_out_data*}]
set ring_start [track [expr {$notch_x - $margin - [llength $ring_names] * $north_step}]]
place_edge_pins $ring_names north $ring_start $north_step
set test_names [port_names {test_mode scan_en scan_in* scan_out*}]
set test_start [track [expr {$ring_start - 4.0 - [llength $test_names] * $north_step}]]
place_edge_pins $test_names north $test_start $north_step

# macro legality
check_macros

# west pin order, north to south
set order [open $build/west_pin_order.txt w]
puts $order "# West-edge pin order of art_top, north to south, with each pin's centre in um."
puts $order "# Generated by flow/floorplan.tcl from the placed pins; edit the script, not this file."
foreach entry [lsort -real -decreasing -index 1 $west_order] {
  puts $order [format "%-20s %8.3f" {*}$entry]
}
close $order

save_stage 2_1_floorplan
