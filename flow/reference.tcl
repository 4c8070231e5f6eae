# Ungated budget references

# Keep the traced nets
# A timer may stop the clock at a clock gate whose test enable is held, as OpenSTA does at every ICGx1 in
# shift, and then times nothing that counts from a register behind it. Sessions that write the hand-off
# constraints or report the timing that they must give again source this file, and the constraints then pass
# each clock's reference through ungated_reference, which moves it to the ungated register nearest the mean
# arrival of all the clock's registers.
set ::reference_nets {}

# Trace a clock pin back to its port
# Returns ungated where only buffers and inverters lie between the port and the pin, gated where a clock gate
# does, and other where the trace stops at any other cell. Each net's answer is kept for the pins after it.
proc reference_trace {iterm} {
  upvar #0 ::reference_nets known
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
    error "reference: no ungated register of $clock reaches every corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] largest name gaps
  return [list $name $gaps $counts $means]
}

# Move a clock's reference to an ungated register
# Takes and returns the arguments that at_mean_arrival gives; they name no register before the tree is built.
proc ungated_reference {arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  set clock [get_name [lindex [get_clocks [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]] 0]]
  set previous [get_full_name [lindex $arguments [expr {$at + 1}]]]
  lassign [reference_choose $clock] chosen gaps counts means
  set mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "flow"}]
  puts [format "reference: %s %s registers %d ungated, %d gated, %d behind other cells, mean %s" \
    $mode $clock [dict get $counts ungated] [dict get $counts gated] [dict get $counts other] \
    [join [lmap {corner mean} $means { format "%.2f ps at %s" $mean $corner }] " and "]]
  set verb [expr {$chosen eq $previous ? "stays at" : "moved from $previous to"}]
  puts [format "reference: %s %s %s %s, %s off the mean" $mode $clock $verb $chosen \
    [join [lmap {corner gap} $gaps { format "%.3f ps at %s" $gap $corner }] " and "]]
  return [lreplace $arguments [expr {$at + 1}] [expr {$at + 1}] [get_pins $chosen]]
}
