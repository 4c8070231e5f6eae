# Timing at the boundary pins of a view, shared by the sessions of the view check
#
# Each session writes one row for each boundary pin and check (setup or hold): the worst slack of the paths
# through the pin, and where that worst path crosses the boundary. A pin is a partition instance's pin in a
# top (a hierarchical pin flat, a macro pin with views) or a port of a block (in its own flat run or in a
# wrapper around its view). Times are in ps.

set view_dir [file dirname [file normalize [info script]]]

# Read the kit's cells and the SRAM models of one corner
source $view_dir/timed.tcl
proc view_read_cells {corner} {
  read_kit_cells $corner
}

# Time without reconvergence credit
# The timer's slack at a pin that is not an endpoint mixes the clock reconvergence credit of other paths through
# it: on the release build, u_lane1/in_last read 59 ps more hold slack than its worst path has. Without the
# credit, the slack at every pin is that of its worst path. Every session of the check times without it. The
# credit of a path between a partition and the top, or between two partitions, is the same with a view as flat,
# since its common clock path lies in the top, so leaving it out moves both slacks alike. A path that leaves a
# partition and comes back into it has more credit flat than with the view, so the view can only lose by it.
proc view_no_crpr {} {
  set ::sta_crpr_enabled 0
}

# Stop the session on a missing input
proc view_need {files} {
  foreach file $files {
    if {![file exists $file]} {
      puts "FAIL views: no file $file"
      exit 1
    }
  }
}

# Slack of a leaf pin in ps, or an empty string when no path through it is timed
proc view_slack {pin min_max} {
  set value [get_property $pin slack_$min_max]
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Arrival and slew of a leaf pin in ps, the later edge for max and the earlier for min
# A clock pin is read at its rising edge, on which every register of the design is clocked.
proc view_arrival {pin min_max {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${min_max}_$edge]
    if {$value ne "INF" && $value ne "-INF" && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {$values eq {}} {
    return ""
  }
  if {$min_max eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc view_slew {pin min_max} {
  set value [get_property $pin slew_$min_max]
  if {$value eq "INF" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# Leaf pins on either side of a boundary pin
# Returns {inside_loads outside_loads drivers}: the leaf input pins inside the instance, those outside it, and
# the net's drivers (leaf output pins and top input ports). A macro pin is its own inside load or driver, and a
# port of the design has no inside.
proc view_pin_sides {pin} {
  set instance [get_full_name [$pin instance]]
  set inside {}
  set outside {}
  set drivers {}
  if {![$pin is_hierarchical] && ![$pin is_top_level_port]} {
    if {[get_property $pin direction] eq "input"} {
      lappend inside $pin
    } else {
      lappend drivers $pin
    }
  }
  set found [$pin connected_pin_iterator]
  while {[$found has_next]} {
    set other [$found next]
    if {$other eq $pin} {
      continue
    }
    set direction [get_property $other direction]
    if {[$other is_top_level_port]} {
      if {$direction eq "input"} {
        lappend drivers $other
      } else {
        lappend outside $other
      }
      continue
    }
    if {![$other is_leaf]} {
      continue
    }
    set within [expr {$instance ne "" && [string match "$instance/*" [get_full_name $other]]}]
    if {$direction in {output bidirect tristate}} {
      lappend drivers $other
    }
    if {$direction in {input bidirect}} {
      if {$within} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
  }
  $found finish
  return [list $inside $outside $drivers]
}

# Clock arrival at the register or macro that launches a path from its output pin
# The clock pin is the one behind the pin's clock-to-output arc; with two, the later one that is not after the
# start's own arrival.
proc view_launch_clock {start min_max start_arrival} {
  if {[$start is_top_level_port]} {
    return ""
  }
  set vertex [lindex [$start vertices] 0]
  set best ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    set clock_arrival [view_arrival [[$edge from] pin] $min_max rise]
    if {$clock_arrival eq "" || $clock_arrival > $start_arrival + 0.001} {
      continue
    }
    if {$best eq "" || $clock_arrival > $best} {
      set best $clock_arrival
    }
  }
  $edges finish
  return $best
}

# Worst path among some leaf pins
# Returns {slack pin arrival required start start_arrival start_clock} of the pin with the least slack, or {}
# when none is timed. The start is the path's startpoint (a register or macro output, or an input port), and
# start_clock the clock arrival at the pin that launches it.
proc view_worst_path {pins min_max} {
  set worst {}
  foreach pin $pins {
    set slack [view_slack $pin $min_max]
    if {$slack eq ""} {
      continue
    }
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  if {$worst eq {}} {
    return {}
  }
  lassign $worst slack pin
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_slack_path $vertex $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return [list $slack [get_full_name $pin] "" "" "" ""]
  }
  set arrival [expr {[sta::Path_arrival $path] * 1e12}]
  set required [expr {$min_max eq "max" ? $arrival + $slack : $arrival - $slack}]
  set start [sta::Path_start_path $path]
  set start_name ""
  set start_arrival ""
  set start_clock ""
  if {$start ne "NULL" && $start ne ""} {
    set start_pin [sta::Path_pin $start]
    set start_name [get_full_name $start_pin]
    set start_arrival [format %.3f [expr {[sta::Path_arrival $start] * 1e12}]]
    set start_clock [view_launch_clock $start_pin $min_max $start_arrival]
  }
  return [list $slack [get_full_name $pin] [format %.3f $arrival] [format %.3f $required] $start_name $start_arrival \
    $start_clock]
}

# Rows of one boundary pin, one for setup and one for hold
# The worst path through the pin ends at an inside load when the pin is an input, and at an outside load when
# it is an output. The crossing is where the path meets the other side on cells that both sessions share: the
# outside driver of an input (a top port for a block's port), and the worst outside load of an output.
set view_columns {cell pin direction kind check slack_ps leaf leaf_arrival_ps leaf_required_ps start start_arrival_ps
  start_clock_ps crossing crossing_arrival_ps crossing_slew_ps leaves linked}

proc view_pin_rows {pin cell label kind} {
  lassign [view_pin_sides $pin] inside outside drivers
  set direction [get_property $pin direction]
  if {[$pin is_top_level_port]} {
    # A block's port: the inside is the whole net, and an output ends at the port
    set inside $outside
    set outside [list $pin]
    set drivers [list $pin]
  }
  set rows {}
  set linked [view_linked_pins $pin]
  foreach {check min_max} {setup max hold min} {
    set candidates [expr {$direction eq "input" ? $inside : $outside}]
    set worst [view_worst_path $candidates $min_max]
    if {$worst eq {}} {
      lappend rows [list $cell $label $direction $kind $check "" "" "" "" "" "" "" "" "" "" [llength $candidates] $linked]
      continue
    }
    lassign $worst slack leaf arrival required start start_arrival start_clock
    if {$direction eq "input"} {
      set crossing [lindex [lsearch -all -inline -not -exact $drivers $pin] 0]
      if {$crossing eq "" || [$pin is_top_level_port]} {
        set crossing [lindex $drivers 0]
      }
    } else {
      set crossing [get_pins -quiet $leaf]
      if {$crossing eq {}} {
        set crossing [sta::get_port_pin [get_ports -quiet $leaf]]
      }
    }
    set crossing_name ""
    set crossing_arrival ""
    set crossing_slew ""
    if {$crossing ne ""} {
      set crossing_name [get_full_name $crossing]
      set crossing_arrival [view_arrival $crossing $min_max [expr {$kind eq "clock" ? "rise" : "rise fall"}]]
      set crossing_slew [view_slew $crossing $min_max]
    }
    lappend rows [list $cell $label $direction $kind $check [format %.3f $slack] $leaf $arrival $required $start \
      $start_arrival $start_clock $crossing_name $crossing_arrival $crossing_slew [llength $candidates] $linked]
  }
  return $rows
}

proc view_csv_field {value} {
  if {[string match {*[,"]*} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

proc view_write_rows {file rows} {
  set stream [open $file w]
  puts $stream [join $::view_columns ","]
  foreach row $rows {
    puts $stream [join [lmap field $row {view_csv_field $field}] ","]
  }
  close $stream
}

# Pins of other instances that a boundary pin reaches through the top's buffers and inverters alone
# Forward from an output, backward from an input. The tolerance of the view check counts their nets too, since
# the lumped capacitance at any view pin on a path moves the arrival of its driver.
proc view_linked_pins {pin} {
  if {[$pin is_hierarchical] || [$pin is_top_level_port]} {
    return ""
  }
  set instance [$pin instance]
  set found {}
  set frontier [list $pin]
  set seen {}
  set forward [expr {[get_property $pin direction] ne "input"}]
  for {set depth 0} {$depth < 24 && $frontier ne {}} {incr depth} {
    set next {}
    foreach at $frontier {
      set iterator [$at connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other eq $at || ![$other is_leaf] || [dict exists $seen $other]} {
          continue
        }
        dict set seen $other 1
        set direction [get_property $other direction]
        if {$forward ? $direction ne "input" : $direction eq "input"} {
          continue
        }
        set cell [[$other instance] liberty_cell]
        if {$cell eq "NULL" || $cell eq ""} {
          continue
        }
        if {[$other instance] ne $instance && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
          # A macro pin of another partition ends the chain; any other cell ends it too
          if {[get_property [$other instance] is_macro]} {
            lappend found [get_full_name $other]
          }
          continue
        }
        if {[$other instance] eq $instance} {
          continue
        }
        # Through the buffer or inverter to its other side
        foreach side [get_pins -of_objects [$other instance] -filter "direction == [expr {$forward ? "output" : "input"}]"] {
          lappend next $side
        }
      }
      $iterator finish
    }
    set frontier $next
  }
  return [join [lsort -unique $found] " "]
}

# The port of a boundary pin, without its instance
proc view_port_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [$pin port_name]
}

# A pin of a clock network, at a partition or a block
proc view_is_clock_pin {pin} {
  return [expr {[view_port_name $pin] in {clk ring_clk}}]
}

# Boundary pins of the partition instances in a top
# A clock pin has the kind clock: its slack is that of the clock network, not of a data path.
proc view_partition_rows {partitions} {
  set rows {}
  foreach partition $partitions {
    foreach instance [get_cells -quiet -filter "ref_name == $partition"] {
      foreach pin [get_pins -of_objects $instance] {
        set kind [expr {[view_is_clock_pin $pin] ? "clock" : "data"}]
        lappend rows {*}[view_pin_rows $pin $partition [get_full_name $pin] $kind]
      }
    }
  }
  return $rows
}

# Ports of the design in a session
proc view_port_rows {cell} {
  set rows {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set kind [expr {[view_is_clock_pin $pin] ? "clock" : "data"}]
    lappend rows {*}[view_pin_rows $pin $cell [get_full_name $port] $kind]
  }
  return $rows
}

# Full reports of the worst paths through some pins
# LIST holds lines "pin check"; each path is written as JSON, one file a line, named by its line number.
proc view_deep_reports {list_file pin_prefix out_dir} {
  if {![file exists $list_file]} {
    return 0
  }
  file mkdir $out_dir
  set stream [open $list_file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set count 0
  foreach line $lines {
    if {[llength $line] < 2} {
      continue
    }
    lassign $line name check
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set file $out_dir/[string map {/ . [ ( ] )} $name]_$check
    set pin [get_pins -quiet $pin_prefix$name]
    if {$pin ne {}} {
      set through [list -through $pin]
    } else {
      set port [get_ports -quiet $name]
      if {$port eq {}} {
        continue
      }
      set through [list [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}] $port]
    }
    report_checks {*}$through -path_delay $min_max -format json > $file.json
    report_checks {*}$through -path_delay $min_max -format full_clock_expanded -fields {slew capacitance} \
      > $file.rpt
    incr count
  }
  return $count
}

# Commands of a written SDC file, with continued lines joined
proc view_sdc_commands {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set commands {}
  set command ""
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[string match "#*" [string trim $line]]} {
      continue
    }
    append command $line "\n"
    if {[info complete $command]} {
      if {[string trim $command] ne ""} {
        lappend commands [string trim $command]
      }
      set command ""
    }
  }
  return $commands
}

# Apply the port budgets of a hand-off's SDC in a session that has other port delays
# The delays of the ports are replaced, and the exceptions that name ports are read again.
proc view_apply_budgets {file} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  set count 0
  foreach command [view_sdc_commands $file] {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name in {set_input_delay set_output_delay}
        || ($name in {set_max_delay set_min_delay set_false_path set_multicycle_path}
            && [string match "*get_ports*" $command])} {
      uplevel #0 $command
      incr count
    }
  }
  puts "views: $count budget commands from $file"
}

# Clock arrival at each reference pin of a hand-off's SDC
# Writes clock, reference pin, and the early and late arrival of the clock's rising edge there, in ps.
proc view_write_offsets {file out_file} {
  set references {}
  foreach command [view_sdc_commands $file] {
    if {[lindex [regexp -inline {^\S+} $command] 0] ni {set_input_delay set_output_delay}} {
      continue
    }
    if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]
        && [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> reference]} {
      dict set references $clock $reference 1
    }
  }
  set stream [open $out_file w]
  puts $stream "clock,reference,early_ps,late_ps"
  dict for {clock pins} $references {
    foreach reference [dict keys $pins] {
      set pin [get_pins $reference]
      set early [view_arrival $pin min rise]
      set late [view_arrival $pin max rise]
      if {$early eq "" || $late eq ""} {
        puts "views: no rising edge of $clock reaches the reference register $reference, so the delays that count from it time nothing"
      }
      puts $stream [join [list $clock [view_csv_field $reference] $early $late] ","]
    }
  }
  close $stream
}

# A wrapper that holds one instance of a block, with the block's ports
# The ports and their widths are those of the block's module in its netlist.
proc view_write_wrapper {netlist cell out_file} {
  set stream [open $netlist]
  set header ""
  set in_module 0
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {!$in_module} {
      if {[regexp "^\\s*module\\s+$cell\\s*\\(" $line]} {
        set in_module 1
        append header $line
        if {[string match "*;*" $line]} {
          set in_module 2
        }
      }
      continue
    }
    if {$in_module == 1} {
      append header " " [string trim $line]
      if {[string match "*;*" $line]} {
        set in_module 2
      }
      continue
    }
    set text [string trim $line]
    if {$text eq ""} {
      if {$declarations ne {}} {
        break
      }
      continue
    }
    if {![regexp {^(input|output|inout)\M} $text]} {
      break
    }
    lappend declarations $text
  }
  close $stream
  if {![regexp {\((.*)\)\s*;} $header -> port_text]} {
    error "views: no module $cell in $netlist"
  }
  set ports [lmap port [split $port_text ","] {string trim $port}]
  set stream [open $out_file w]
  puts $stream "module ${cell}_wrapper ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $stream " $declaration"
  }
  puts $stream " $cell u_block ([join [lmap port $ports {string cat ".$port\($port\)"}] {, }]);"
  puts $stream "endmodule"
  close $stream
  return [llength $ports]
}

# Read a hand-off's SDC around the block's view
# Each delay that counts from a reference register inside the block counts from the clock port instead, with
# the register's clock arrival added: the late arrival to a -max delay and the early one to a -min delay, as
# OpenSTA takes them at a reference pin, for inputs and outputs alike. A command on other inner objects is left
# out and counted.
proc view_read_wrapper_sdc {sdc_file offsets_file} {
  set offsets {}
  set stream [open $offsets_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {![regexp {^([^,]+),"?(.*?)"?,([^,]*),([^,]*)$} $line -> clock reference early late]} {
      continue
    }
    dict set offsets $reference [list $early $late]
  }
  close $stream
  set moved 0
  set skipped 0
  set dropped 0
  set unreferenced {}
  foreach command [view_sdc_commands $sdc_file] {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name eq "current_design"} {
      continue
    }
    if {$name in {set_input_delay set_output_delay}
        && [regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $command whole reference]} {
      if {![dict exists $offsets $reference]} {
        error "views: no clock arrival for the reference $reference"
      }
      lassign [dict get $offsets $reference] early late
      if {$early eq "" || $late eq ""} {
        # No clock reaches the reference register in this mode, so the flat run times nothing from this delay
        regexp -- {\[get_ports \{([^\}]+)\}\]\s*$} $command -> ports
        foreach port $ports {
          dict set unreferenced $port $reference
        }
        incr dropped
        continue
      }
      regexp {^\S+\s+(\S+)} $command -> value
      set sides [expr {[string match "* -max *" "$command "] ? "max" : ([string match "* -min *" "$command "] ? "min" : "both")}]
      if {$sides eq "both"} {
        error "views: a delay without -max or -min: $command"
      }
      set shift [expr {$sides eq "max" ? $late : $early}]
      set value [expr {$name eq "set_input_delay" ? $value + $shift : $value - $shift}]
      set command [string map [list $whole ""] $command]
      regsub {^(\S+)\s+\S+} $command "\\1 [format %.4f $value]" command
      incr moved
    } elseif {[regexp {get_(pins|cells|nets)} $command]} {
      incr skipped
      continue
    }
    uplevel #0 $command
  }
  puts "views: $moved delays counted from the clock ports, $skipped commands on inner objects left out"
  if {$dropped > 0} {
    puts "views: $dropped delays left out, on [dict size $unreferenced] ports, because no clock reaches their reference register"
  }
  set stream [open [file dirname $offsets_file]/block_unreferenced.csv w]
  puts $stream "port,reference"
  dict for {port reference} $unreferenced {
    puts $stream "[view_csv_field $port],[view_csv_field $reference]"
  }
  close $stream
}

# The block's ports in a flat session, with its view in a wrapper beside it
# The flat session writes its rows and the clock arrivals at the reference registers, runs the wrapper session
# on them (view_block.tcl), and then reports in full the ports that the wrapper's session picked.
proc view_block_side {cell run_dir} {
  set rows [view_port_rows $cell]
  view_write_rows $run_dir/block_flat_ports.csv $rows
  view_write_offsets $::env(BLOCK_SDC) $run_dir/block_offsets.csv
  puts [format "views: %d ports of %s under the budgets of %s" [expr {[llength $rows] / 2}] $cell $::env(BLOCK_SDC)]
  if {![info exists ::env(BLOCK_LIB)] || $::env(BLOCK_LIB) eq ""} {
    return
  }
  set script $::view_dir/view_block.tcl
  set log $run_dir/block_wrapper.log
  if {[catch {exec env SIDE=wrapper BLOCK=$cell RUN_DIR=$run_dir sta -exit -no_init -no_splash $script > $log 2>@1}]} {
    puts "FAIL views: the wrapper session of $cell failed, see $log"
    exit 1
  }
  foreach line [split [exec grep -E {^(views|timed|PASS|FAIL|Error)} $log] "\n"] {
    puts "  $line"
  }
  set count [view_deep_reports $run_dir/deep_ports.txt "" $run_dir/deep_block_flat]
  puts "views: $count full paths in $run_dir/deep_block_flat"
}
