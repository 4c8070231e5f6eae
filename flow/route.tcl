# Routing

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Route globally
# The router writes a congestion report only when overflow is left, so reports of an earlier run go first.
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_repair.rpt
dict for {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_paths global

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# Drop the first route's congestion markers
# An incremental route that leaves no overflow stores no markers, and its report would repeat the first
# route's.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
write_db $stage_dir/global.odb

# Repair antennas
# The platform's LEF has no antenna rules and no diode, so any repair is by jumpers.
set antennas [check_antennas -report_file $stage_dir/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin 10
}

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# Count the router's markers and the congested cells
proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [llength [lsearch -all -regexp [split [read $stream] "\n"] $pattern]]
  close $stream
  return $count
}
set drc_markers [count_lines $stage_dir/drc.rpt {violation type}]
set first_overflow [count_lines $stage_dir/congestion.rpt {violation type}]
set overflow [count_lines $stage_dir/congestion_repair.rpt {violation type}]

# Write the routed layout before extraction, which drops the router's patches
save_stage route
set stream [open $stage_dir/route.rpt a]
foreach line [list "drc_markers $drc_markers" "first_overflow_markers $first_overflow" "overflow_markers $overflow"] {
  puts $line
  puts $stream $line
}
close $stream

# Time the extracted layout
# A layout that extraction refuses (shorts or opens) must not pass on to the next stage.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  file delete $stage_dir/route.odb
  error "extraction failed: $message"
}
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
report_paths route
report_corners route
