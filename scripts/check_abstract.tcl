source $::env(PROJECT_ROOT)/flow/stage.tcl

# outline from the statement of work, sections Targets and Layers
set notch_width 0.40
set notch_height 0.45
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set allowed_edges {west south north}

set abstract $::env(ABSTRACT)
set work $build/checks/abstract
file mkdir $work
set failures {}
set listed 10

proc fail {message} {
  set kind [lindex [split $message :] 0]
  if {[llength [lsearch -all -glob $::failures "$kind:*"]] < $::listed} {
    puts "FAIL $message"
  }
  lappend ::failures $message
}

# technology
# The kit's technology has its OVERLAP layer commented out. With OVERLAP_LAYER set, the check
# reads a copy that defines it, as a top level that wants the L must.
set technology $::env(TECH_LEF)
set overlap_layer [expr {[info exists ::env(OVERLAP_LAYER)] && $::env(OVERLAP_LAYER)}]
if {$overlap_layer} {
  set stream [open $technology]
  set text [read $stream]
  close $stream
  if {![regexp -line {^LAYER OVERLAP\s*$} $text]} {
    if {![regsub -line {^LAYER } $text "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\nLAYER " text]} {
      error "abstract: $technology defines no layer"
    }
  }
  set technology $work/technology_with_overlap.lef
  set stream [open $technology w]
  puts -nonewline $stream $text
  close $stream
}

utl::teeStringBegin
read_lef $technology
read_lef $abstract
if {[info exists ::env(LIBERTY)]} {
  read_liberty $::env(LIBERTY)
}
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[string match "*ODB-0176*undefined layer (OVERLAP)*" $line] && !$overlap_layer} {
    puts "abstract: the kit's technology has no OVERLAP layer, so the L shape is dropped: $line"
    continue
  }
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    fail "reading: $line"
  }
}

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster art_top]
if {$master eq "NULL"} {
  error "abstract: $abstract defines no macro art_top"
}

# test floorplan
# An empty design holds the abstract as its only macro, placed away from the origin.
set netlist $work/abstract_test.v
set stream [open $netlist w]
puts $stream "module abstract_test ();\n  art_top u_art_top ();\nendmodule"
close $stream
read_verilog $netlist
link_design abstract_test
set block [ord::get_db_block]
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {20 * $dbu}]
$block setDieArea [odb::Rect die 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set inst [$block findInst u_art_top]
$inst setOrient R0
$inst setOrigin $margin $margin
$inst setPlacementStatus FIRM
lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x0 y0

# outline
set expected_width [expr {round($::env(DIE_WIDTH) * $dbu)}]
set expected_height [expr {round($::env(DIE_HEIGHT) * $dbu)}]
if {[$master getType] ne "BLOCK"} {
  fail "outline: art_top is of class [$master getType], not BLOCK"
}
if {$width != $expected_width || $height != $expected_height} {
  fail "outline: the size is [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, the outline\
    $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"
}
set notch_x [expr {round($width * (1 - $notch_width))}]
set notch_y [expr {round($height * (1 - $notch_height))}]
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set nx [expr {$x0 + $notch_x}]
set ny [expr {$y0 + $notch_y}]
set notch [list $nx $ny $x1 $y1]
set l_area [expr {wide($width) * $height - wide($x1 - $nx) * ($y1 - $ny)}]

proc placed {box} {
  return [list [expr {$::x0 + [$box xMin]}] [expr {$::y0 + [$box yMin]}] [expr {$::x0 + [$box xMax]}] [expr {$::y0 + [$box yMax]}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc area {box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {wide($bx1 - $bx0) * ($by1 - $by0)}]
}

proc clip {box} {
  lassign $box bx0 by0 bx1 by1
  return [list [expr {max($bx0, $::x0)}] [expr {max($by0, $::y0)}] [expr {min($bx1, $::x1)}] [expr {min($by1, $::y1)}]]
}

proc microns {box} {
  return [join [lmap value $box {format %.3f [expr {double($value) / $::dbu}]}]]
}

# A shape lies in the L when it lies in the bounding box and keeps out of the notch.
proc in_outline {box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 >= $::x0 && $by0 >= $::y0 && $bx1 <= $::x1 && $by1 <= $::y1 && ![overlap $box $::notch]}]
}

proc disjoint {boxes} {
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      if {[overlap [lindex $boxes $i] [lindex $boxes $j]]} {
        return 0
      }
    }
  }
  return 1
}

# shapes of the abstract
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [placed $box]
}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [placed $box]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] [list [$mterm getSigType] $shapes]
  } else {
    dict set signal_pins [$mterm getName] [list [$mterm getIoType] $shapes]
  }
}

# L shape
if {$overlap_layer} {
  if {![dict exists $obstructions OVERLAP]} {
    fail "overlap: no OVERLAP shape gives the L"
  } else {
    set boxes [dict get $obstructions OVERLAP]
    set covered 0
    foreach box $boxes {
      if {![in_outline $box]} {
        fail "overlap: the OVERLAP shape [microns $box] leaves the L"
      }
      incr covered [area $box]
    }
    if {![disjoint $boxes] || $covered != $l_area} {
      fail "overlap: the OVERLAP shapes cover [expr {$covered / double($dbu * $dbu)}] um2, the L\
        [expr {$l_area / double($dbu * $dbu)}] um2"
    }
  }
}

# obstructions
# Every routing layer of the signals is obstructed over the L, except for a clearance of one
# track pitch around each pin on it, and nothing else is obstructed.
dict for {layer boxes} $obstructions {
  if {$layer ni $signal_layers && $layer ne "OVERLAP"} {
    fail "obstructions: [llength $boxes] on $layer, outside M1 to M7"
  }
}
foreach layer $signal_layers {
  if {![dict exists $obstructions $layer]} {
    fail "obstructions: none on $layer"
    continue
  }
  set boxes [dict get $obstructions $layer]
  set covered 0
  foreach box $boxes {
    if {![in_outline $box]} {
      fail "obstructions: [microns $box] on $layer leaves the L"
    }
    incr covered [area $box]
  }
  if {![disjoint $boxes]} {
    fail "obstructions: the shapes on $layer overlap, so their area is no measure of the cover"
  }
  set pitch [[$tech findLayer $layer] getPitch]
  set clearance 0
  dict for {name pin} $signal_pins {
    foreach shape [lindex $pin 1] {
      lassign $shape pin_layer box
      if {$pin_layer ne $layer} {
        continue
      }
      lassign $box bx0 by0 bx1 by1
      incr clearance [area [clip [list [expr {$bx0 - $pitch}] [expr {$by0 - $pitch}] [expr {$bx1 + $pitch}] [expr {$by1 + $pitch}]]]]
      foreach obstruction $boxes {
        if {[overlap $box $obstruction]} {
          fail "obstructions: pin $name is covered by the obstruction [microns $obstruction] on $layer"
        }
      }
    }
  }
  if {$l_area - $covered > $clearance} {
    fail "obstructions: [format %.3f [expr {($l_area - $covered) / double($dbu * $dbu)}]] um2 of the L is open on $layer,\
      more than the [format %.3f [expr {$clearance / double($dbu * $dbu)}]] um2 of the clearances around its pins"
  }
}

# signal pins
# Each shape must touch the west, south or north edge, and none may touch the east edge or an
# edge of the notch.
set sides {}
dict for {name pin} $signal_pins {
  set shapes [lindex $pin 1]
  if {![llength $shapes]} {
    fail "pins: $name has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer box
    lassign $box bx0 by0 bx1 by1
    if {$layer ni $signal_layers} {
      fail "pins: $name is on $layer, outside M1 to M7"
    }
    if {![in_outline $box]} {
      fail "pins: $name at [microns $box] leaves the L"
      continue
    }
    set edges {}
    if {$bx0 == $x0} {
      lappend edges west
    }
    if {$by0 == $y0} {
      lappend edges south
    }
    if {$by1 == $y1 && $bx1 <= $nx} {
      lappend edges north
    }
    if {$bx1 == $x1 && $by1 <= $ny} {
      lappend edges east
    }
    if {$bx1 == $nx && $by1 > $ny} {
      lappend edges "notch west"
    }
    if {$by1 == $ny && $bx1 > $nx} {
      lappend edges "notch south"
    }
    set kept {}
    set wrong {}
    foreach edge $edges {
      if {$edge in $allowed_edges} {
        lappend kept $edge
      } else {
        lappend wrong $edge
      }
    }
    if {![llength $edges]} {
      fail "pins: $name at [microns $box] lies on no edge"
    } elseif {[llength $wrong]} {
      fail "pins: $name at [microns $box] lies on the [join $wrong { and }] edge"
    } else {
      dict incr sides [lindex $kept 0]
    }
  }
}

# supply pins
foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $net]} {
    fail "supplies: no pin $net"
    continue
  }
  lassign [dict get $supply_pins $net] use shapes
  if {$use ne $type} {
    fail "supplies: $net is of use $use, not $type"
  }
  set layers {}
  foreach shape $shapes {
    lassign $shape layer box
    dict incr layers $layer
    if {$layer ni $supply_layers} {
      fail "supplies: $net has a shape on $layer, outside M8 and M9"
    }
    if {![in_outline $box]} {
      fail "supplies: $net at [microns $box] leaves the L"
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      fail "supplies: $net has no shape on $layer"
    }
  }
  puts "abstract: $net on [join [lmap {layer count} $layers {string cat $count " shapes on " $layer}] {, }]"
}
dict for {net pin} $supply_pins {
  if {$net ni {VDD VSS}} {
    fail "supplies: unexpected supply pin $net"
  }
}

# notch
set inside 0
dict for {layer boxes} $obstructions {
  foreach box $boxes {
    incr inside [overlap $box $notch]
  }
}
foreach pins [list $signal_pins $supply_pins] {
  dict for {name pin} $pins {
    foreach shape [lindex $pin 1] {
      incr inside [overlap [lindex $shape 1] $notch]
    }
  }
}
if {$inside} {
  fail "notch: $inside shapes of the abstract reach into the notch [microns $notch]"
}

# pins against the timing model
if {[info exists ::env(LIBERTY)]} {
  set cell [lindex [get_lib_cells */art_top] 0]
  set ports {}
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supplies [get_name $port]
    } elseif {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set ports [get_name $member] [string toupper [sta::liberty_port_direction $member]]
      }
      $members finish
    } else {
      dict set ports [get_name $port] [string toupper [sta::liberty_port_direction $port]]
    }
  }
  $iterator finish
  dict for {name pin} $signal_pins {
    if {![dict exists $ports $name]} {
      fail "model: pin $name is missing from $::env(LIBERTY)"
    } elseif {[dict get $ports $name] ne [lindex $pin 0]} {
      fail "model: pin $name is [lindex $pin 0] in the abstract and [dict get $ports $name] in the model"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $signal_pins $name]} {
      fail "model: port $name of the model is missing from the abstract"
    }
  }
  if {[lsort $supplies] ne [lsort [dict keys $supply_pins]]} {
    fail "model: supply pins [lsort $supplies] in the model, [lsort [dict keys $supply_pins]] in the abstract"
  }
}

set agreement [expr {[info exists ::env(LIBERTY)] ? ", pins as in the timing model" : ""}]
set summary "[dict size $signal_pins] signal pins ([join [lmap {side count} $sides {string cat $count " " $side}] {, }]),\
  supply pins [join [dict keys $supply_pins] { and }], notch from [microns [list [expr {$nx - $x0}] [expr {$ny - $y0}]]] to\
  [microns [list $width $height]] um free$agreement"
if {[llength $failures]} {
  puts "FAIL abstract: [llength $failures] faults in $abstract"
  exit 1
}
puts "PASS abstract: $abstract with [expr {$overlap_layer ? "an" : "no"}] OVERLAP layer in the technology: $summary"
