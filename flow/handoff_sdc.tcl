# Constraints of one mode

source $::env(FLOW_DIR)/platform.tcl

# Read the finished layout at both corners
# The flow's own parasitics give the routed tree's clock arrivals, from which the budgets count. One file
# serves every corner, so each budget counts from the register nearest the mean arrival at SS and FF
# together, as in the final stage's report.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/$level/final/final.odb
read_spef $::env(BUILD)/$level/final/final.spef

# Write the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
set stream [open $::env(SDC_OUT)]
set text [read $stream]
close $stream

# Count the budgets from ungated registers
# A timer may stop the clock at a clock gate whose test enable is held, as OpenSTA does at every ICGx1 in
# shift, and then times nothing that counts from a register behind it. Each clock's reference therefore moves
# to the ungated register nearest the mean arrival of all its registers, the arrival the budgets count from.
set reference_nets {}

# Trace a clock pin back to its port
# Returns ungated where only buffers and inverters lie between the port and the pin, gated where a clock gate
# does, and other where the trace stops at any other cell. Each net's answer is kept for the pins after it.
proc reference_trace {iterm} {
  upvar #0 reference_nets known
  set net [$iterm getNet]
  set passed {}
  while {1} {
    if {[dict exists $known $net]} {
      set kind [dict get $known $net]
      break
    }
    lappend passed $net
    if {[llength [$net getBTerms]]} {
      set kind ungated
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      set kind other
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set kind gated
      break
    }
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
      set kind other
      break
    }
    set net ""
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set net [$other getNet]
      }
    }
    if {$net eq ""} {
      set kind other
      break
    }
  }
  foreach net $passed {
    dict set known $net $kind
  }
  return $kind
}

# Choose the reference register of one clock
# The mean at each corner is taken over every register that at_mean_arrival counts, gated ones included. The
# SRAMs are left out, as sign-off leaves them, although the router's at_mean_arrival keeps their clock pins.
# Returns the ungated register whose larger gap to the mean at SS and FF is the smallest (the first name on a
# tie), its gap at each corner in ps, the count of each kind of register and the means.
proc reference_choose {clock} {
  set arrivals {}
  set kinds {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      dict set arrivals $corner [get_full_name $pin] $time
      if {![dict exists $kinds [get_full_name $pin]]} {
        dict set kinds [get_full_name $pin] [reference_trace $iterm]
      }
    }
  }

  # Take the mean of each corner
  set means {}
  dict for {corner pins} $arrivals {
    dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }

  # Rank the ungated registers
  set ranked {}
  set counts {ungated 0 gated 0 other 0}
  dict for {name kind} $kinds {
    dict incr counts $kind
    if {$kind ne "ungated"} {
      continue
    }
    set gaps {}
    dict for {corner mean} $means {
      if {![dict exists $arrivals $corner $name]} {
        set gaps {}
        break
      }
      dict set gaps $corner [expr {abs([dict get $arrivals $corner $name] - $mean)}]
    }
    if {[dict size $gaps] == [dict size $means]} {
      lappend ranked [list [tcl::mathfunc::max {*}[dict values $gaps]] $name $gaps]
    }
  }
  if {![llength $ranked]} {
    error "handoff: no ungated register of $clock reaches every corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] largest name gaps
  return [list $name $gaps $counts $means]
}

# Move each clock's reference
set set_name [file tail $stage_dir]
set references {}
foreach {match clock pin} [regexp -all -inline -- \
  {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "handoff: $clock has the references [dict keys $pins], where one was expected"
  }
  set previous [lindex [dict keys $pins] 0]
  lassign [reference_choose $clock] chosen gaps counts means
  puts [format "handoff: %s %s %s registers %d ungated, %d gated, %d behind other cells, mean %s" \
    $set_name $::env(SDC_MODE) $clock [dict get $counts ungated] [dict get $counts gated] [dict get $counts other] \
    [join [lmap {corner mean} $means { format "%.2f ps at %s" $mean $corner }] " and "]]
  puts "handoff: $set_name $::env(SDC_MODE) $clock reference was $previous"
  puts [format "handoff: %s %s %s reference is %s, %s off the mean" $set_name $::env(SDC_MODE) $clock $chosen \
    [join [lmap {corner gap} $gaps { format "%.3f ps at %s" $gap $corner }] " and "]]
  set text [string map [list "-reference_pin \[get_pins {$previous}\]" "-reference_pin \[get_pins {$chosen}\]"] $text]
}

# Let every corner drive the ports with its own cells
# With two corners loaded the driving cells are written with the slow library's name, which a fast session
# would then time the ports and the clock pins by.
set stream [open $::env(SDC_OUT) w]
puts -nonewline $stream [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $stream
puts "handoff: wrote $::env(SDC_OUT)"
