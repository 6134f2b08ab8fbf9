source $::env(PROJECT_ROOT)/flow/stage.tcl

read_db $build/final.odb

set views $build/views
file mkdir $views
set block [ord::get_db_block]
set design [$block getName]

# abstract
# The writer obstructs the whole bounding box on every layer that the block uses, the notch
# included, which the flash ECC block needs. Each of those obstructions is therefore redrawn as
# the two rectangles of the L. The technology has no OVERLAP layer, so the size stays that of the
# bounding box.
write_abstract_lef -bloat_occupied_layers $views/$design.raw.lef

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [expr {double([$point getX]) / $dbu}]
    set notch_y [expr {double([$point getY]) / $dbu}]
  }
}
if {![info exists notch_x]} {
  error "views: the outline has no notch"
}
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

set source [open $views/$design.raw.lef]
set text [read $source]
close $source
set whole "RECT +[string map {. \\.} [format {%g %g %g %g} 0 0 $width $height]] ;"
set outline [format "RECT  %g %g %g %g ;\n     RECT  %g %g %g %g ;" \
  0 0 $width $notch_y 0 $notch_y $notch_x $height]
set count [regsub -all -line $whole $text $outline text]
if {$count == 0} {
  error "views: the abstract has no obstruction over the bounding box to redraw"
}
set target [open $views/$design.lef w]
puts -nonewline $target $text
close $target
file delete $views/$design.raw.lef
puts "views: $count obstruction layers redrawn as the L, notch at $notch_x $notch_y um"

# constraints
foreach mode {func shift} {
  file copy -force $project/constraints/$design.$mode.sdc $views/$design.$mode.sdc
}

# constraints of the timing models
# write_timing_model counts the driving cell of the clock port into every arc, which makes hold at
# the top level look better than it is. The models are therefore written from the functional
# constraints without their set_driving_cell commands, and the top level gives its own drivers.
set source [open $project/constraints/$design.func.sdc]
set lines [split [read $source] "\n"]
close $source
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "views: a set_driving_cell command runs over several lines"
    }
    continue
  }
  lappend kept $line
}
set target [open $build/timing_model.sdc w]
puts -nonewline $target [join $kept "\n"]
close $target

# parasitics
# The platform's rules hold one set of wire models, so one extraction serves every corner. The
# database is not written again, since extraction drops the router's patches.
file delete -force $views/$design.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.spef

# write_spef reports an empty extraction as information only
if {![file exists $views/$design.spef]} {
  error "views: no parasitics were extracted from $build/final.odb"
}
