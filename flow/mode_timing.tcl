# Placed timing in a sign-off mode

# Read the placed level with the constraints of one mode
# The flow itself runs with the test controls free. This report holds them as sign-off does, so that the
# placed figures count only the paths that the mode has.
set mode $::env(MODE)
set ::env(SDC_MODE) $mode
source $::env(FLOW_DIR)/platform.tcl
load_stage place

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $stage_dir/setup_paths_$mode.rpt
set stream [open $stage_dir/place_$mode.rpt w]
foreach line [list "mode $mode" \
  [format "wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]] {
  puts $line
  puts $stream $line
}
close $stream

# Check that every register is clocked and every endpoint timed
source $::env(FLOW_DIR)/../checks/timed.tcl
if {[timed_check "$level placed in $mode" $stage_dir/timed_$mode] > 0} {
  exit 1
}
