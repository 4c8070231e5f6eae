# Flat timing across the hierarchy

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(CHECK_SDC)
set report_dir $::env(CHECK_OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set partitions [expr {$level eq "taiko_ovp" ? {ovp_lane ovp_map_cache} : {}}]
puts "flat: $level in $mode at $corner"

# Find every level's final netlist and parasitics
foreach name [concat $partitions [list $level]] {
  foreach file [list $build/$name/final/final.v $build/$name/final/final.spef] {
    if {![file exists $file]} {
      puts "FAIL flat: no final netlist and parasitics of $name ($file is missing)"
      exit 1
    }
  }
}
if {![file exists $sdc_file]} {
  puts "FAIL flat: no constraints $sdc_file"
  exit 1
}

# Read the cells and macros of the corner
source [file dirname [info script]]/timed.tcl
read_kit_cells $corner

# Link the partitions' netlists under the top
foreach name [concat $partitions [list $level]] {
  read_verilog $build/$name/final/final.v
}
link_design $level

# Read each copy's parasitics under its own instance
file mkdir $report_dir
read_spef $build/$level/final/final.spef
set copies 0
foreach partition $partitions {
  set instances [get_cells -filter "ref_name == $partition"]
  if {$instances eq {}} {
    puts "FAIL flat: the top holds no $partition"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $build/$partition/final/final.spef
    incr copies
  }
}
puts "flat: $copies partition copies under $level"

# Check that the parasitics cover the netlist
# A SPEF from another run of a level, or a net named like an instance, leaves nets without parasitics,
# which would time as ideal wires. A driver whose net has no load, such as an unused carry output, has no
# wire and is let pass.
report_parasitic_annotation -report_unannotated > $report_dir/${mode}_${corner}_annotation.rpt
set unannotated {}
set stream [open $report_dir/${mode}_${corner}_annotation.rpt]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$pin eq {} || ($net ne {} && [get_pins -quiet -of_objects $net -filter "direction == input"] ne {})} {
    lappend unannotated $name
  }
}
close $stream
set failures 0
if {$unannotated ne {}} {
  puts "FAIL flat: [llength $unannotated] loaded nets have no parasitics, such as [lindex $unannotated 0]"
  incr failures
}

# Time the mode on the built trees
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Leave the ports to sign-off at each level
# Port budgets count from the mean clock arrival at the level's own registers. Flat, every partition's
# register joins that mean and moves it earlier, so the top's port paths would be timed against another
# reference than the one they were budgeted on.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Check that every register is clocked and every endpoint timed
set port_reason "the top's ports are timed at sign-off and, under the hand-off budgets, by the view check"
incr failures [timed_check "$level in $mode at $corner" $report_dir/${mode}_${corner}_timed [list [all_outputs] $port_reason] $port_reason]

# Report and judge setup and hold
foreach {check min_max} {setup max hold min} {
  set slack [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]
  report_checks -path_delay $min_max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    > $report_dir/${mode}_${corner}_$check.rpt
  set text [format "%s in %s at %s: WNS %.1f ps, TNS %.1f ps" $check $mode $corner $slack $total]
  if {$slack < 0.0} {
    puts "FAIL flat: $text, paths in $report_dir/${mode}_${corner}_$check.rpt"
    incr failures
  } else {
    puts "PASS flat: $text"
  }
}
if {$failures > 0} {
  exit 1
}
