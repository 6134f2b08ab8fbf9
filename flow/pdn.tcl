source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/2_2_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops every drop analysis, so they get the
# values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 under the rows and straps on M9, joined by via stacks, so that M3 to M7 stay
# for signals. M9 runs across the rails, and its pitch is below the width of a context store
# macro, so that every macro is crossed by both nets.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 2.8 -pitch 7.2 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}

# The stock via arrays break the cut spacing rules above M6, so the stacks get a wider cut pitch.
# A stack's pads are as wide as its cut array, and seven cuts across an M9 strap made M7 pads
# wider than the 0.64 um that M7 allows, so the macro stacks stop at six columns. At a pitch of
# 0.114 um the five cuts on a partly covered macro pin made an M5 pad of 0.48 um, an even multiple
# of the least M5 width, which the rules forbid, so the pitch is 0.116 um.
# The core stacks have two columns. With six, their pads on M3 to M7 blocked two vertical tracks in
# every 7.2 um under the straps and the inner corner overflowed, while the rails draw little
# current through each stack.
set stack_pitch {0.116 0.116}
set stack_columns 6
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_pitch -max_columns 2

# memories
# Their supply pins are M4 stripes, which the M9 straps reach by stacks as well.
define_pdn_grid -name node_store -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid node_store -layers {M4 M9} -cut_pitch $stack_pitch -max_columns $stack_columns
define_pdn_grid -name context_store -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid context_store -layers {M4 M9} -cut_pitch $stack_pitch -max_columns $stack_columns

pdngen

# shapes of the grid
# M8 runs along the rails, and pdngen stops on any core grid that holds both (PDN-0179, from its
# channel repair), so the M8 straps are drawn here from the shapes that pdngen made.
# Vias are sorted into bands of 5 um by height, so that a strap looks only at its own band and
# the next ones.
proc bucket {y} {
  return [expr {$y / (5 * $::dbu)}]
}

proc near {table key y0 y1} {
  set found {}
  for {set band [expr {[bucket $y0] - 1}]} {$band <= [bucket $y1]} {incr band} {
    if {[dict exists $table $key,$band]} {
      lappend found {*}[dict get $table $key,$band]
    }
  }
  return $found
}

set m8 [$tech findLayer M8]
set cuts {}
set pads {}
set m9 [$tech findLayer M9]
foreach net {VDD VSS} {
  dict set rails $net {}
  dict set verticals $net {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {$bottom eq "M8" || $top eq "M8"} {
          dict lappend pads $net,[bucket [$shape yMin]] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {$bottom eq "M8" && $top eq "M9"} {
          set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
          dict lappend cuts $net,[bucket $cy] [list [expr {([$shape xMin] + [$shape xMax]) / 2}] $cy]
        }
        continue
      }
      switch [[$shape getTechLayer] getName] {
        M2 {
          dict lappend rails $net [list [expr {([$shape yMin] + [$shape yMax]) / 2}] [$shape xMin] [$shape xMax]]
        }
        M9 {
          dict lappend verticals $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}

# M8 straps
# Each strap lies centred over a rail of its own net, every eleventh rail, so that the straps of
# the two nets alternate 2.97 um apart and the rail stacks of the other net pass beside them. A
# strap spans the rows at its height, so it stops at the notch, and it is cut where a stack of
# the other net passes through M8 over a macro. Where a strap crosses an M9 strap of its own net
# without a rail stack, an array of cuts joins them.
set strap_half [expr {round(0.15 * $dbu)}]
set clearance [expr {round(0.05 * $dbu)}]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]
set shortest [expr {round(2.0 * $dbu)}]
set rail_step 11
set via89 [$tech findVia VIA89]

set heights {}
foreach net {VDD VSS} {
  foreach rail [dict get $rails $net] {
    lassign $rail y x0 x1
    if {![dict exists $heights $y]} {
      dict set heights $y [list $net $x0 $x1]
    } else {
      lassign [dict get $heights $y] other low high
      dict set heights $y [list $net [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
    }
  }
}

proc strap_pieces {x0 x1 y0 y1 blocks} {
  set blocked {}
  foreach block $blocks {
    lassign $block bx0 by0 bx1 by1
    if {$by1 + $::clearance > $y0 && $by0 - $::clearance < $y1 && $bx1 + $::clearance > $x0 && $bx0 - $::clearance < $x1} {
      lappend blocked [list [expr {$bx0 - $::clearance}] [expr {$bx1 + $::clearance}]]
    }
  }
  set pieces {}
  set start $x0
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval b0 b1
    if {$b0 - $start >= $::shortest} {
      lappend pieces [list $start $b0]
    }
    set start [expr {max($start, $b1)}]
  }
  if {$x1 - $start >= $::shortest} {
    lappend pieces [list $start $x1]
  }
  return $pieces
}

set straps 0
set arrays 0
set index 0
foreach y [lsort -integer [dict keys $heights]] {
  incr index
  if {$index % $rail_step} {
    continue
  }
  lassign [dict get $heights $y] net x0 x1
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set y0 [expr {$y - $strap_half}]
  set y1 [expr {$y + $strap_half}]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach piece [strap_pieces $x0 $x1 $y0 $y1 [near $pads $other $y0 $y1]] {
    lassign $piece p0 p1
    odb::dbSBox_create $wire $m8 $p0 $y0 $p1 $y1 STRIPE
    incr straps
    foreach vertical [dict get $verticals $net] {
      lassign $vertical v0 vy0 v1 vy1
      if {$v0 < $p0 || $v1 > $p1 || $vy0 > $y0 || $vy1 < $y1} {
        continue
      }
      set joined 0
      foreach cut [near $cuts $net $y0 $y1] {
        lassign $cut cx cy
        if {$cx > $v0 && $cx < $v1 && $cy > $y0 && $cy < $y1} {
          set joined 1
          break
        }
      }
      if {$joined} {
        continue
      }
      set columns [expr {($v1 - $v0 - 2 * $cut_half) / $cut_pitch + 1}]
      set rows [expr {($y1 - $y0 - 2 * $cut_half) / $cut_pitch + 1}]
      set cx0 [expr {($v0 + $v1) / 2 - ($columns - 1) * $cut_pitch / 2}]
      set cy0 [expr {$y - ($rows - 1) * $cut_pitch / 2}]
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
          odb::dbSBox_create $wire $via89 [expr {$cx0 + $column * $cut_pitch}] [expr {$cy0 + $row * $cut_pitch}] STRIPE
        }
      }
      incr arrays
    }
  }
}
puts "pdn: $straps M8 straps, $arrays M8 to M9 via arrays"

# The grid is checked on the placed database (flow/check_grid.tcl), once every cell is in.

save_stage 2_3_pdn
