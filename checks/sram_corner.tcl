# SRAM corner stand-in in a timing session
# Reads one level's final netlist and parasitics at one corner with the constraints in CHECK_SDC, in func, or the
# top flat with its partitions' netlists and parasitics. For one instance of each SRAM model it compares what the
# timer applies with the stand-in that the integration guide states (Estimated views): clock-to-output delay
# times 1.155 late and 0.855 early, setup and hold checks times 1.10. The applied value is the increment of the
# worst path through the pin; the library's own value is the arc's delay in the timing graph, before derating.

set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc_file $::env(CHECK_SDC)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set partitions [expr {$level eq "taiko_ovp" ? {ovp_lane ovp_map_cache} : {}}]
set side [expr {$level eq "taiko_ovp" ? "flat" : "level"}]
puts "sram: $level ($side) at $corner with $sdc_file"

# The stated stand-in: what and its factor
set stand_in {
  delay_late 1.155
  delay_early 0.855
  setup_check 1.10
  hold_check 1.10
}
set tolerance 0.001

foreach name [concat $partitions [list $level]] {
  foreach file [list $build/$name/final/final.v $build/$name/final/final.spef] {
    if {![file exists $file]} {
      puts "FAIL sram: no final netlist and parasitics of $name ($file is missing)"
      exit 1
    }
  }
}
if {![file exists $sdc_file]} {
  puts "FAIL sram: no constraints $sdc_file"
  exit 1
}

source [file dirname [info script]]/timed.tcl
read_kit_cells $corner
foreach name [concat $partitions [list $level]] {
  read_verilog $build/$name/final/final.v
}
link_design $level
read_spef $build/$level/final/final.spef
foreach partition $partitions {
  foreach instance [get_cells -filter "ref_name == $partition"] {
    read_spef -path [get_full_name $instance] $build/$partition/final/final.spef
  }
}
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# One instance of each SRAM model, the first by name
set models {}
foreach instance [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]] {
  set model [get_property $instance ref_name]
  if {![dict exists $models $model]} {
    dict set models $model $instance
  }
}
if {[dict size $models] == 0} {
  puts "FAIL sram: $level holds no SRAM instance"
  exit 1
}

# The library's value of an arc from report_edges: {transition min max} of each line under the named role
proc sram_edge_values {from to role} {
  with_output_to_variable text [list report_edges -from $from -to $to]
  set values {}
  set in_role 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\^ -> ([\^v]) (-?[0-9.]+):(-?[0-9.]+)\s*$} $line -> edge low high]} {
      if {$in_role} {
        lappend values [list $edge $low $high]
      }
    } elseif {[regexp {^\S+ -> \S+ (.*)$} [string trim $line] -> heading]} {
      set in_role [expr {$role eq "" || [string match "*$role*" $heading]}]
    } elseif {[string trim $line] ne ""} {
      puts "FAIL sram: unparsed line of report_edges from [get_full_name $from] to [get_full_name $to]: $line"
      exit 1
    }
  }
  return $values
}

# The applied value of a path's step at PIN, or of its library check: {transition value}, or {} with no path
proc sram_path_value {args} {
  lassign $args kind pin min_max
  set name [get_full_name $pin]
  if {$kind eq "delay"} {
    with_output_to_variable text [list report_checks -through $pin -path_delay $min_max -format full -digits 4 -fields {}]
  } else {
    with_output_to_variable text [list report_checks -to $pin -path_delay $min_max -format full -digits 4 -fields {}]
  }
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set edge ""
  set value ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+) \(} $line -> step at transition at_pin]} {
      if {$at_pin eq $name} {
        set edge $transition
        if {$kind eq "delay"} {
          set value $step
        }
      }
    } elseif {$kind ne "delay" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time} $line -> step]} {
      set value [expr {abs($step)}]
    }
  }
  if {$edge eq "" || $value eq ""} {
    puts "FAIL sram: no step at $name in the report of its path"
    exit 1
  }
  return [list $edge $value]
}

set failures 0
set read 0
dict for {model instance} $models {
  set path [get_full_name $instance]
  set clock_pin [get_pins $path/clk]
  set outputs [lsort -command {apply {{a b} {string compare -nocase [get_full_name $a] [get_full_name $b]}}} \
    [get_pins -of_objects $instance -filter "direction == output"]]
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  # Clock to output, late and early
  foreach {what min_max column} {delay_late max 2 delay_early min 1} {
    set found 0
    foreach pin $outputs {
      set applied [sram_path_value delay $pin $min_max]
      if {$applied eq {}} continue
      lassign $applied edge value
      set library {}
      foreach row [sram_edge_values $clock_pin $pin ""] {
        if {[lindex $row 0] eq $edge} {
          set library [lindex $row $column]
        }
      }
      if {$library eq {} || $library <= 0} {
        puts "FAIL sram: no library delay from $path/clk to [get_full_name $pin]"
        exit 1
      }
      set factor [expr {$value / $library}]
      set stated [dict get $stand_in $what]
      set text [format "%s %s clk to %s %s at %s: %.2f ps of the library's %.2f ps, x%.4f, stated x%.4f" \
        $model $path [get_property $pin lib_pin_name] $what $corner $value $library $factor $stated]
      if {abs($factor - $stated) > $tolerance} {
        puts "FAIL sram: $text"
        incr failures
      } else {
        puts "PASS sram: $text"
      }
      incr read
      set found 1
      break
    }
    if {!$found} {
      puts "FAIL sram: no timed path through an output of $path ($what)"
      incr failures
    }
  }
  # Setup and hold checks at an input
  foreach {what min_max role} {setup_check max setup hold_check min hold} {
    set found 0
    foreach pin $inputs {
      if {[get_full_name $pin] eq [get_full_name $clock_pin]} continue
      set applied [sram_path_value check $pin $min_max]
      if {$applied eq {}} continue
      lassign $applied edge value
      set library {}
      foreach row [sram_edge_values $clock_pin $pin $role] {
        if {[lindex $row 0] eq $edge} {
          set library [lindex $row 2]
        }
      }
      if {$library eq {} || $library <= 0} {
        puts "FAIL sram: no library $role check from $path/clk to [get_full_name $pin]"
        exit 1
      }
      set factor [expr {$value / $library}]
      set stated [dict get $stand_in $what]
      set text [format "%s %s %s %s at %s: %.2f ps of the library's %.2f ps, x%.4f, stated x%.4f" \
        $model $path [get_property $pin lib_pin_name] $what $corner $value $library $factor $stated]
      if {abs($factor - $stated) > $tolerance} {
        puts "FAIL sram: $text"
        incr failures
      } else {
        puts "PASS sram: $text"
      }
      incr read
      set found 1
      break
    }
    if {!$found} {
      puts "FAIL sram: no timed path into an input of $path ($what)"
      incr failures
    }
  }
}
if {$failures > 0} {
  puts "FAIL sram: $failures of $read values of [dict size $models] SRAM models in $level ($side) at $corner differ from the stand-in"
  exit 1
}
puts "PASS sram: $read values of [dict size $models] SRAM models in $level ($side) at $corner equal the stand-in"
