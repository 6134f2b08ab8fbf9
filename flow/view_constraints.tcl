source $::env(PROJECT_ROOT)/flow/stage.tcl

# The constraints of one mode are read at one corner on the routed database with its parasitics,
# and written again as plain SDC in which every port delay is a number that holds the clock tree's
# arrival at that corner, so that they need no helper of this project.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $build/final.odb
set design [[ord::get_db_block] getName]
read_spef $build/views/${design}_$corner.spef
set ::clock_tree_built 1

# command record
# Each SDC command is recorded with its arguments as the source constraints called it. Calls
# that one SDC command makes to another are left out, and so are the helper's own calls by the
# commands' full names, such as the propagation of the clocks.
set sdc_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_latency set_clock_uncertainty
  set_clock_transition set_clock_groups set_clock_gating_check set_case_analysis set_logic_zero
  set_logic_one set_disable_timing set_timing_derate set_driving_cell set_drive
  set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path group_path set_sense set_data_check
}
set depth 0
set recorded {}

proc enter_command {command operation} {
  if {$::depth == 0 && [lindex $command 0] in $::sdc_commands} {
    lappend ::recorded $command
  }
  incr ::depth
}

proc leave_command {command code result operation} {
  incr ::depth -1
}

foreach command $sdc_commands {
  set origin [namespace origin $command]
  trace add execution $origin enter enter_command
  trace add execution $origin leave leave_command
}

# source constraints
# The file is read one top-level command at a time, so that each recorded command keeps the
# comments that stand above it. A warning stops the stage, as in every other stage.
# Shift mode adds the conditions that the tester holds, which the flow's stages do not read.
set source_files [dict get [list func [list $design.func.sdc] shift [list $design.shift.sdc $design.tester.sdc]] $mode]
set chunks {}
foreach source_file $source_files {
  set source_file $project/constraints/$source_file
  set stream [open $source_file]
  set lines [split [read $stream] "\n"]
  close $stream
  set text ""
  set command ""
  foreach line $lines {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      append text $line "\n"
      continue
    }
    append command $line "\n"
    if {[info complete $command]} {
      lappend chunks $text $command
      set text ""
      set command ""
    }
  }
  if {$command ne ""} {
    error "constraints: $source_file ends inside a command"
  }
  lappend chunks $text ""
}

set sections {}
foreach {text command} $chunks {
  set recorded {}
  utl::teeStringBegin
  uplevel #0 $command
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      error "constraints: $source_files: $line"
    }
  }
  lappend sections $text $recorded
}

foreach command $sdc_commands {
  set origin [namespace origin $command]
  trace remove execution $origin enter enter_command
  trace remove execution $origin leave leave_command
}

# clock arrivals
# A port delay that counts from a reference pin counts from the clock's arrival there, late for
# -max and early for -min, as the timer reads it. Each such delay is written as a number that
# holds that arrival at this corner, so that the plain constraints time the ports exactly as the
# source constraints do.
set references {}
foreach {text commands} $sections {
  foreach words $commands {
    set index [lsearch -exact $words -reference_pin]
    if {[lindex $words 0] ni {set_input_delay set_output_delay} || $index < 0} {
      continue
    }
    if {[lsearch -exact $words -clock_fall] >= 0} {
      error "constraints: a port delay from the falling edge of a reference pin is not resolved here"
    }
    set pin [lindex $words [expr {$index + 1}]]
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set name [get_full_name $pin]
    dict set references $pin [list $clock $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# writing
# Lists of design objects are written back as queries by name, a whole bus as name[*].
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

proc object_query {word} {
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    dict set kinds $kind 1
  }
  if {![llength $word] || [dict size $kinds] != 1} {
    return ""
  }
  set kind [lindex [dict keys $kinds] 0]
  switch $kind {
    Port {
      set names [lmap item $word {get_full_name $item}]
      set buses {}
      set kept {}
      foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
          dict lappend buses $bus $name
        } else {
          lappend kept $name
        }
      }
      dict for {bus bits} $buses {
        if {[llength $bits] == [dict get $::bus_widths $bus]} {
          lappend kept "$bus\[*\]"
        } else {
          lappend kept {*}$bits
        }
      }
      return "\[get_ports {[join $kept]}\]"
    }
    Pin {
      return "\[get_pins {[join [lmap item $word {get_full_name $item}]]}\]"
    }
    Clock {
      return "\[get_clocks {[join [lmap item $word {get_name $item}]]}\]"
    }
    LibertyCell {
      return "\[get_lib_cells {[join [lmap item $word {string cat */ [get_name $item]}]]}\]"
    }
    default {
      error "constraints: no query for objects of type $kind"
    }
  }
}

proc number {value} {
  set text [format %.3f $value]
  regsub {\.?0+$} $text "" text
  return $text
}

proc plain_command {words} {
  set name [lindex $words 0]
  if {$name ni {set_input_delay set_output_delay}} {
    return [list [query_words $words]]
  }
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "constraints: $name counts from no reference pin, so the clock tree is missing from it"
  }
  lassign [dict get $::references [lindex $words [expr {$index + 1}]]] clock pin late early
  set words [lreplace $words $index [expr {$index + 1}]]
  set sides {}
  foreach side {-max -min} {
    if {$side in $words} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {-max -min}
    set delay [lsearch -regexp $words {^-?[0-9.]+$}]
    set words [linsert $words $delay -max]
  }
  set written {}
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set resolved {}
    foreach word $words {
      if {$word in {-max -min}} {
        set word $side
      } elseif {[string is double -strict $word]} {
        set word [number [expr {$name eq "set_input_delay" ? $word + $arrival : $word - $arrival}]]
      }
      lappend resolved $word
    }
    lappend written [query_words $resolved]
  }
  return $written
}

proc query_words {words} {
  set text {}
  foreach word $words {
    set query [object_query $word]
    if {$query ne ""} {
      lappend text $query
    } elseif {[regexp {[\s\[\]{}$]} $word]} {
      lappend text "{$word}"
    } else {
      lappend text $word
    }
  }
  return [join $text]
}

file mkdir $build/views
set output $build/views/${design}_${mode}_$corner.sdc
set stream [open $output w]
puts $stream "# art_top, mode $mode, corner $corner, written by flow/view_constraints.tcl from [join $source_files { and }] in constraints/."
puts $stream "# Times are in ps and capacitances in fF. Each port delay holds the arrival of its clock at the"
puts $stream "# register nearest the clock's mean arrival, late for -max and early for -min, at this corner:"
dict for {pin reference} $references {
  lassign $reference clock name late early
  puts $stream "# $clock [number $late] ps late and [number $early] ps early at $name."
}
puts $stream ""

# Comments and blank lines of the source go above the next command that is written, and a run of
# blank lines becomes one.
proc write_text {stream text} {
  if {$text eq ""} {
    return
  }
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[string trim $line] eq ""} {
      if {!$::blank} {
        puts $stream ""
      }
      set ::blank 1
    } else {
      puts $stream $line
      set ::blank 0
    }
  }
}

set blank 1
set clocks_written 0
set pending ""
foreach {text commands} $sections {
  append pending $text
  if {![llength $commands]} {
    continue
  }
  if {$clocks_written == 1 && [lindex $commands 0 0] ni {create_clock create_generated_clock}} {
    puts $stream "# The clock trees are built, so the clocks are propagated."
    puts $stream "set_propagated_clock \[all_clocks\]"
    set clocks_written 2
  }
  write_text $stream $pending
  set pending ""
  foreach words $commands {
    if {[lindex $words 0] in {create_clock create_generated_clock}} {
      set clocks_written 1
    }
    foreach line [plain_command $words] {
      puts $stream $line
    }
    set blank 0
  }
}
if {[string trim $pending] ne ""} {
  write_text $stream $pending
}
close $stream
puts "constraints: $output written"
dict for {pin reference} $references {
  lassign $reference clock name late early
  puts "constraints: $clock arrives [number $late] ps late and [number $early] ps early at $name"
}
