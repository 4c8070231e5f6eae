# Timing coverage of a session

# Read the kit's cells and the SRAM models of one corner
# OpenSTA passes no rising edge through the kit's ICG cells while their test enable is held at 1, so the
# sequential files are read from CLOCK_GATE_LIBS, where checks/clock_gate_view.py writes them with the gates'
# rise arcs conditioned as the cell works (checks/README.rst, Clock gates in shift).
proc read_kit_cells {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {![info exists ::env(CLOCK_GATE_LIBS)]} {
    puts "FAIL timed: CLOCK_GATE_LIBS is not set, so the clock gates would stop the clock in shift"
    exit 1
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
    set sequential [glob -nocomplain $::env(CLOCK_GATE_LIBS)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_2*.lib]
    if {[llength $sequential] != 1} {
      puts "FAIL timed: no clock gate view of $vt at $corner in $::env(CLOCK_GATE_LIBS)"
      exit 1
    }
    read_liberty [lindex $sequential 0]
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Tell whether a time property holds a real value
proc timed_value {value} {
  expr {$value ne "" && $value ne "INF" && $value ne "-INF" && abs($value) < 1e20}
}

# Tell whether only input ports start the paths into a pin
proc timed_from_inputs {pin} {
  set starts [get_fanin -to $pin -flat -startpoints_only]
  if {$starts eq {}} {
    return 0
  }
  foreach start $starts {
    if {[get_ports -quiet [get_full_name $start]] eq {}} {
      return 0
    }
  }
  return 1
}

# Read the pins that one check_setup warning lists
proc timed_listed {flag file} {
  check_setup -verbose $flag > $file
  set names {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^ +(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {[string trim $line] ne "" && ![string match "Warning: There *" $line]} {
      close $stream
      puts "FAIL timed: unparsed line in $file: $line"
      exit 1
    }
  }
  close $stream
  return $names
}

# Judge that every register is clocked and every endpoint is timed
# Every register and SRAM of the design takes the rising edge, so a clock pin counts as clocked when a rising
# clock edge arrives there. An endpoint that check_setup lists still counts as timed when a path exception
# gives it a slack, as the raw resets' maximum delays do. NAMED holds pairs of an object list and the reason
# for which those endpoints are left untimed on purpose, and INPUT_REASON, when given, names the endpoints
# that only input ports reach. The lists go to PREFIX_unclocked.txt and PREFIX_untimed.txt. Returns the
# number of failures.
proc timed_check {label prefix {named {}} {input_reason ""}} {
  set started [clock seconds]
  set registers 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    incr registers
    if {![timed_value [get_property $pin arrival_max_rise]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  foreach name [timed_listed -no_clock ${prefix}_no_clock.rpt] {
    if {$name ni $unclocked} {
      lappend unclocked $name
    }
  }

  # Sort the untimed endpoints into named and failing
  set reasons [dict create]
  foreach {objects reason} $named {
    foreach object $objects {
      dict set reasons [get_full_name $object] $reason
    }
  }
  set untimed {}
  set excused [dict create]
  foreach name [timed_listed -unconstrained_endpoints ${prefix}_unconstrained.rpt] {
    set object [get_pins -quiet $name]
    if {$object eq {}} {
      set object [get_ports -quiet $name]
    }
    if {$object ne {} && [timed_value [get_property $object slack_max]]} {
      continue
    }
    if {$object ne {} && [string match */ENA $name] && [string match ICG* [get_property [get_cells -of_objects $object] ref_name]]} {
      dict lappend excused "a clock gate's test enable is held at 1, which opens the gate whatever ENA carries" $name
    } elseif {[dict exists $reasons $name]} {
      dict lappend excused [dict get $reasons $name] $name
    } elseif {$input_reason ne "" && $object ne {} && [timed_from_inputs $object]} {
      dict lappend excused $input_reason $name
    } else {
      lappend untimed $name
    }
  }

  # Write the lists and report
  foreach {kind names} [list unclocked $unclocked untimed $untimed] {
    set stream [open ${prefix}_$kind.txt w]
    foreach name $names {
      puts $stream $name
    }
    close $stream
  }
  puts [format "timed: %s: %d of %d register and SRAM clock pins clocked" $label [expr {$registers - [llength $unclocked]}] $registers]
  dict for {reason names} $excused {
    puts [format "timed: %s: %d endpoints left untimed, because %s" $label [llength $names] $reason]
  }
  set failures 0
  if {$unclocked ne {}} {
    puts [format "FAIL timed: %s: %d register or SRAM clock pins get no rising clock edge, such as %s (all in %s)" \
      $label [llength $unclocked] [lindex $unclocked 0] ${prefix}_unclocked.txt]
    incr failures
  }
  if {$untimed ne {}} {
    puts [format "FAIL timed: %s: %d endpoints are untimed, such as %s (all in %s)" \
      $label [llength $untimed] [lindex $untimed 0] ${prefix}_untimed.txt]
    incr failures
  }
  if {$failures == 0} {
    puts "PASS timed: $label: every register clocked and every endpoint timed"
  }
  puts "timed: $label: checked in [expr {[clock seconds] - $started}] s"
  return $failures
}
