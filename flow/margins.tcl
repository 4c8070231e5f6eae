# Worst paths of a finished level

set level $::env(LEVEL)
set corner $::env(CORNER)
set spef_file $::env(SPEF)
set report_file $::env(REPORT)
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "abstract"}]
puts "margins: $level at $corner from $spef_file"

# Read the cells, macros and partition views of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "taiko_ovp"} {
  foreach partition {ovp_lane ovp_map_cache} {
    read_liberty $build/$partition/$views/${partition}_$corner.lib
  }
}

# Read the finished netlist and its parasitics
read_verilog $build/$level/final/final.v
link_design $level
if {![file exists $spef_file]} {
  puts "margins: no parasitics $spef_file; run the level's sign-off first"
  exit 1
}
read_spef $spef_file
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Name the class of a path by its ends
proc path_class {start end} {
  switch -regexp -- "$start $end" {
    {/SI$} { return "scan shift" }
    {^feedthrough_|\sfeedthrough_} { return "feedthrough" }
    {u_macro/} { return [expr {[string match */u_macro/* $end] ? "SRAM input" : "way read"}] }
    {/ENA$|/SE$} { return "clock-gate enable" }
    {reset|rst_n} { return "reset" }
    {^\S+ \S+$} {
      if {![string match */* $start] || ![string match */* $end]} {
        return "port path"
      }
    }
  }
  return "register to register"
}

# List the worst endpoints of each check
set stream [open $report_file w]
foreach {check min_max} {setup max hold min} {
  puts $stream "$check at $corner, worst $count endpoints (slack in ps)"
  set paths [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $stream [format "%8.1f  %-20s %s -> %s" $slack [path_class $start $end] $start $end]
  }
  puts $stream ""
}
close $stream
puts "margins: wrote $report_file"
