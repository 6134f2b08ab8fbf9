set build $::env(BUILD_DIR)
set project $::env(PROJECT_ROOT)
source $build/vars.tcl

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# A constraint that matches nothing only warns in OpenSTA, so every warning while the SDC is read
# stops the stage.
# Stages from the clock tree on repair and time at both corners. The memories have one typical
# view, which serves both, with the derates of the constraints.
proc read_corners {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      error "constraints: $sdc: $line"
    }
  }
}

# Every endpoint must be constrained and every clock must reach its registers.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  if {[regexp -line {^Warning.*$} $messages line]} {
    error "constraints: $line"
  }
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set unconstrained [utl::teeStringEnd]
  if {[string trim $unconstrained] ne ""} {
    error "constraints: unconstrained endpoints"
  }
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

# Every macro must lie inside the die and outside the notch, on the site grid with its pins on the
# M4 tracks, upright or mirrored, and clear of the others. The notch is the corner of the outline
# that lies inside its bounding box.
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      set notch [list [$point getX] [$point getY]]
    }
  }
  if {![info exists notch]} {
    error "macros: the outline has no notch"
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macros: $name lies outside the die"
    }
    if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
      error "macros: $name reaches into the notch"
    }
    if {[$box xMin] % round(0.054 * $dbu)} {
      error "macros: $name is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - round(0.012 * $dbu)) % round(0.048 * $dbu)} {
        error "macros: the pins of $name are off the M4 tracks"
      }
      break
    }
    if {[lsearch {R0 MY MX R180} [$inst getOrient]] < 0} {
      error "macros: $name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      error "macros: $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] macros placed legally"
}
