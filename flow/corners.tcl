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
proc report_corners {name {prefix ""}} {
  global stage_dir
  set lines {}
  foreach {check scene min_max} {setup SS max hold FF min setup_ff FF max hold_ss SS min} {
    set found [sta::find_scene $scene]
    lappend lines \
      [format "%s%s_wns_ps %.1f" $prefix $check [expr {[sta::worst_slack_scene $found $min_max] * 1e12}]] \
      [format "%s%s_tns_ps %.1f" $prefix $check [expr {[sta::total_negative_slack_scene_cmd $found $min_max] * 1e12}]]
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

# Report a finished layout
# The port budgets count from the mean register clock arrival that the loaded parasitics give, so the
# constraints are read again once the extracted ones are in. The func mode's figures follow the flow's own,
# as the timing that the hand-off views must give again, and count from the same ungated references as the
# hand-off constraints. The reference hook is removed again, so that no later read moves a budget.
proc report_finished {name} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_paths $name
  report_stage $name 1
  report_corners $name
  set ::env(SDC_MODE) func
  source $::env(FLOW_DIR)/reference.tcl
  read_sdc $::env(SDC)
  rename ungated_reference {}
  set_propagated_clock [all_clocks]
  report_corners $name func_
  unset ::env(SDC_MODE)
}
