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
