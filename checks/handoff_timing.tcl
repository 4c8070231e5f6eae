# Hand-off timing in a fresh session

set view_dir $::env(VIEW_DIR)
set cell $::env(CELL)
set result $::env(RESULT)
set scenes $::env(SCENES)
set partitions [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [lsort -unique [lmap scene $scenes {lindex [split $scene /] 1}]]
set modes [lsort -unique [lmap scene $scenes {lindex [split $scene /] 0}]]
puts "timing: $cell from $view_dir, scenes $scenes"

# Find the views
set needed [list $view_dir/$cell.v]
foreach corner $corners {
  lappend needed $view_dir/${cell}_$corner.spef
  foreach partition $partitions {
    lappend needed ${partition}_$corner.lib
  }
}
foreach mode $modes {
  lappend needed $view_dir/${cell}_$mode.sdc
}
foreach file $needed {
  if {![file exists $file]} {
    puts "FAIL timing: $file is missing"
    exit 1
  }
}

# List the timing views of one corner
proc corner_libraries {corner} {
  global lib_dir partitions
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    lappend files $lib_dir/$macro.lib
  }
  foreach partition $partitions {
    lappend files ${partition}_$corner.lib
  }
  return $files
}

# Read the cells of every corner
# The SRAMs have one view, which serves every corner, so it is read once.
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    if {$corner eq [lindex $corners 0] || ![string match *fakeram* $file]} {
      read_liberty $file
    }
  }
}

# Link the hand-off netlist
read_verilog $view_dir/$cell.v
link_design $cell
foreach corner $corners {
  read_spef -name spef_$corner $view_dir/${cell}_$corner.spef
}

# Read each mode's constraints as written
foreach mode $modes {
  puts "timing: reading $view_dir/${cell}_$mode.sdc"
  read_sdc -mode $mode $view_dir/${cell}_$mode.sdc
  puts "timing: read $view_dir/${cell}_$mode.sdc"
}
foreach scene $scenes {
  lassign [split $scene /] mode corner
  define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef spef_$corner
}

# Report the worst setup and hold of every scene
set stream [open $result w]
foreach scene $scenes {
  lassign [split $scene /] mode corner
  foreach {check min_max} {setup max hold min} {
    set paths [find_timing_paths -path_delay $min_max -scenes ${mode}_$corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      puts "FAIL timing: no $check path in $mode at $corner"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [format "%s %s %s %.2f %s %s" $mode $corner $check $slack $start $end]
    puts "timing: $line"
    puts $stream $line
    report_checks -path_delay $min_max -scenes ${mode}_$corner -format full_clock_expanded \
      > [file rootname $result]_${mode}_${corner}_$check.rpt
  }
}
close $stream
puts "timing: wrote $result"

# Check in each mode that every register is clocked and every endpoint timed
source [file dirname [info script]]/timed.tcl
set failures 0
foreach mode $modes {
  set_mode $mode
  incr failures [timed_check "$cell hand-off in $mode" [file rootname $result]_${mode}_timed]
}
if {$failures > 0} {
  exit 1
}
