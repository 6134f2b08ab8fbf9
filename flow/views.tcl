source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/final.odb

set views $build/views
file mkdir $views
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$tech getDbUnitsPerMicron]

# outline
# The notch is the corner of the outline that lies inside its bounding box.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < $width && [$point getY] > [$die yMin] && [$point getY] < $height} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
if {![info exists notch_x] || [$die xMin] != 0 || [$die yMin] != 0} {
  error "views: the outline is not an L with its notch in a corner and its origin at 0 0"
}
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {box} {
  return "RECT [join [lmap value $box {microns $value}]] ;"
}

# Cut each box out of every piece it overlaps. A cut on the west or east edge leaves the rest of
# the piece whole beside it, and any other cut leaves it whole above or below, so that the
# pieces stay few.
proc subtract {pieces cuts width} {
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    set vertical [expr {$cx0 <= 0 || $cx1 >= $width}]
    set kept {}
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$cx0 >= $px1 || $cx1 <= $px0 || $cy0 >= $py1 || $cy1 <= $py0} {
        lappend kept $piece
        continue
      }
      set x0 [expr {max($px0, $cx0)}]
      set x1 [expr {min($px1, $cx1)}]
      set y0 [expr {max($py0, $cy0)}]
      set y1 [expr {min($py1, $cy1)}]
      if {$vertical} {
        set parts [list [list $px0 $py0 $x0 $py1] [list $x1 $py0 $px1 $py1] \
          [list $x0 $py0 $x1 $y0] [list $x0 $y1 $x1 $py1]]
      } else {
        set parts [list [list $px0 $py0 $px1 $y0] [list $px0 $y1 $px1 $py1] \
          [list $px0 $y0 $x0 $y1] [list $x1 $y0 $px1 $y1]]
      }
      foreach part $parts {
        lassign $part x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
          lappend kept $part
        }
      }
    }
    set pieces $kept
  }
  return $pieces
}

# abstract
# The size is the bounding box, and an OVERLAP shape gives the L, so that the notch stays free
# for the flash ECC block. The obstructions cover the L on M1 to M7 and leave a clearance of one
# track pitch around each signal pin, so that a router at the top level can reach it. Supply
# pins are every shape of VDD and VSS on M8 and M9, where nothing else is drawn.
set lef [open $views/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set cuts {}
set signal_pins 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {[lsearch $signal_layers $name] < 0} {
        error "views: pin [$bterm getName] is on $name, outside the signal layers"
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $lef "      LAYER $name ;"
      puts $lef "        [rect $shape]"
      set pitch [$layer getPitch]
      dict lappend cuts $name [list [expr {max(0, [$box xMin] - $pitch)}] [expr {max(0, [$box yMin] - $pitch)}] \
        [expr {min($width, [$box xMax] + $pitch)}] [expr {min($height, [$box yMax] + $pitch)}]]
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
  incr signal_pins
}

# A shape that lies inside a larger one of its net is left out. Candidates are looked up in
# squares of 10 um around each shape's centre.
proc square {x y} {
  return "[expr {$x / (10 * $::dbu)}],[expr {$y / (10 * $::dbu)}]"
}

proc merge_shapes {boxes} {
  set kept {}
  set index {}
  foreach box [lsort -integer -decreasing -index 4 [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list $x0 $y0 $x1 $y1 [expr {($x1 - $x0) * ($y1 - $y0)}]
  }]] {
    lassign $box x0 y0 x1 y1
    set key [square [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set inside 0
    if {[dict exists $index $key]} {
      foreach other [dict get $index $key] {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      continue
    }
    set box [lrange $box 0 3]
    lappend kept $box
    for {set sx [expr {$x0 / (10 * $::dbu)}]} {$sx <= $x1 / (10 * $::dbu)} {incr sx} {
      for {set sy [expr {$y0 / (10 * $::dbu)}]} {$sy <= $y1 / (10 * $::dbu)} {incr sy} {
        dict lappend index $sx,$sy $box
      }
    }
  }
  return $kept
}

set supply_shapes 0
foreach {net use} {VDD POWER VSS GROUND} {
  set shapes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [lsearch $supply_layers [$layer getName]] >= 0} {
            dict lappend shapes [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[lsearch $supply_layers [[$shape getTechLayer] getName]] >= 0} {
        dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      error "views: $net has no shape on $layer"
    }
    puts $lef "      LAYER $layer ;"
    foreach box [merge_shapes [dict get $shapes $layer]] {
      puts $lef "        [rect $box]"
      incr supply_shapes
    }
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# A reader whose technology has no OVERLAP layer drops the rest of the obstructions from there
# on, so the OVERLAP shape comes last.
puts $lef "  OBS"
set obstructions 0
foreach layer $signal_layers {
  set pieces $outline
  if {[dict exists $cuts $layer]} {
    set pieces [subtract $pieces [dict get $cuts $layer] $width]
  }
  puts $lef "    LAYER $layer ;"
  foreach piece [lsort -integer -index 1 [lsort -integer -index 0 $pieces]] {
    puts $lef "      [rect $piece]"
    incr obstructions
  }
}
puts $lef "    LAYER OVERLAP ;"
puts $lef "      POLYGON [join [lmap value [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] {microns $value}]] ;"
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
puts "views: abstract of [microns $width] x [microns $height] um, notch from [microns $notch_x] [microns $notch_y] um,\
  $signal_pins signal pins, $supply_shapes supply shapes on M8 and M9, $obstructions obstructions on M1 to M7"

# parasitics
# The kit has one set of extraction rules, so one extraction serves every corner, and each
# corner's file holds the same extraction. The database is not written again, since extraction
# drops the router's patches.
set corners {SS TT FF}
foreach corner $corners {
  file delete -force $views/${design}_$corner.spef
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set first [lindex $corners 0]
write_spef $views/${design}_$first.spef

# write_spef reports an empty extraction as information only
if {![file exists $views/${design}_$first.spef]} {
  error "views: no parasitics were extracted from $build/final.odb"
}
foreach corner [lrange $corners 1 end] {
  file copy $views/${design}_$first.spef $views/${design}_$corner.spef
}
