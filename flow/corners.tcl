# Slow and fast corners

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
    lappend files $::env(BUILD)/$partition/abstract/${partition}_$corner.lib
  }
  return $files
}

# Read the fast views beside the slow ones
# The SRAMs have one view, which is already read and serves both scenes.
foreach file [corner_libraries FF] {
  if {![string match *fakeram* $file]} {
    read_liberty $file
  }
}
define_scene SS -liberty [corner_libraries SS]
define_scene FF -liberty [corner_libraries FF]

# Report setup at SS and hold at FF
proc report_corners {name} {
  global stage_dir
  set lines {}
  foreach {check scene min_max} {setup SS max hold FF min setup_ff FF max hold_ss SS min} {
    set found [sta::find_scene $scene]
    lappend lines \
      [format "%s_wns_ps %.1f" $check [expr {[sta::worst_slack_scene $found $min_max] * 1e12}]] \
      [format "%s_tns_ps %.1f" $check [expr {[sta::total_negative_slack_scene_cmd $found $min_max] * 1e12}]]
  }
  set stream [open $stage_dir/$name.rpt a]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Write the worst paths of both corners
proc report_paths {prefix} {
  global stage_dir
  report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $stage_dir/${prefix}_setup.rpt
  report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} > $stage_dir/${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${prefix}_design_rules.rpt
  report_clock_skew > $stage_dir/${prefix}_skew.rpt
}
