# Clock insertion and skew

set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CORNER)
set result_file $::env(CHECK_RESULT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
puts "clock: $level at $corner from $def_file"

# Read the cells and macros of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] 0]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
set partitions [expr {$level eq "taiko_ovp" ? {ovp_lane ovp_map_cache} : {}}]
foreach partition $partitions {
  read_lef $build/$partition/abstract/$partition.lef
  read_liberty $build/$partition/abstract/${partition}_$corner.lib
}

# Read the layout and its constraints in functional mode
foreach file [list $def_file $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL clock: no file $file"
    exit 1
  }
}
read_def $def_file
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Annotate the wires
# The extracted SPEF is used when the layout has one, and the placement estimate otherwise.
set spef_file [file rootname $def_file].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
  puts "clock: wires from $spef_file"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: wires estimated from placement"
}

# Find the sinks of each clock
# Registers and SRAMs are timed at their clock pins. A partition's clock pin at the top adds the partition's
# own mean insertion, as its check at the same corner found it.
set block_insertion [dict create]
foreach partition $partitions {
  set file $build/checks/$partition/clock/$corner.txt
  if {![file exists $file]} {
    puts "FAIL clock: no result of $partition at $corner, so its insertion is unknown (run its check first)"
    exit 1
  }
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 3 && [lindex $line 1] eq "mean_ps"} {
      dict set block_insertion $partition [lindex $line 0] [lindex $line 2]
    }
  }
  close $stream
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $instance] name]
  if {$master in $partitions} {
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "macro" : "register"}]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list $pin $kind 0.0]
  }
}
foreach partition $partitions {
  foreach instance [get_cells -filter "ref_name == $partition"] {
    foreach clock [dict keys [dict get $block_insertion $partition]] {
      set pin [get_pins -quiet [get_full_name $instance]/$clock]
      if {$pin eq {}} {
        puts "FAIL clock: [get_full_name $instance] has no pin $clock"
        exit 1
      }
      dict lappend sinks $clock [list $pin block [dict get $block_insertion $partition $clock]]
    }
  }
}

# Judge each clock
# Every sink must lie within 5% of the period or 30 ps of the clock's mean insertion, whichever is wider.
set failures 0
set results {}
foreach clock [lsort [dict keys $sinks]] {
  set period [get_property [get_clocks $clock] period]
  set band [expr {max(0.05 * $period, 30.0)}]
  set arrivals {}
  set counts [dict create register 0 macro 0 block 0]

  # Count insertion from the clock port
  # The constraints put a driving cell on the port, whose delay would be counted again when a partition's
  # insertion is added at the top. The earliest load of the port's net stands for the port.
  set origin {}
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach pin [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne {} && [string is double $arrival] && ($origin eq {} || $arrival < $origin)} {
      set origin $arrival
    }
  }
  if {$origin eq {}} {
    puts "FAIL clock: no arrival of $clock at the loads of its port"
    incr failures
    continue
  }

  foreach sink [dict get $sinks $clock] {
    lassign $sink pin kind inside
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq {} || ![string is double $arrival]} {
      puts "FAIL clock: no arrival of $clock at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend arrivals [list [expr {$arrival - $origin + $inside}] [get_full_name $pin] $kind]
    dict incr counts $kind
  }
  if {$arrivals eq {}} {
    puts "FAIL clock: $clock reaches no sink"
    incr failures
    continue
  }
  set values [lmap item $arrivals {lindex $item 0}]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set outside [lsort -real -decreasing -index 0 [lmap item $arrivals {
    set distance [expr {abs([lindex $item 0] - $mean)}]
    if {$distance <= $band} continue
    list $distance {*}$item
  }]]
  puts [format "clock %s at %s: %d registers, %d macros, %d partition pins" $clock $corner \
    [dict get $counts register] [dict get $counts macro] [dict get $counts block]]
  puts [format "  insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, band +-%.1f ps" \
    $minimum $mean $maximum [expr {$maximum - $minimum}] $band]
  foreach kind {register macro block} {
    set own [lmap item $arrivals {expr {[lindex $item 2] eq $kind ? [lindex $item 0] : [continue]}}]
    if {$own ne {}} {
      puts [format "  %s insertion min %.1f mean %.1f max %.1f ps" $kind [tcl::mathfunc::min {*}$own] \
        [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [tcl::mathfunc::max {*}$own]]
    }
  }
  if {$outside ne {}} {
    incr failures
    puts [format "FAIL clock %s at %s: %d of %d sinks outside the band" $clock $corner [llength $outside] [llength $arrivals]]
    foreach item [lrange $outside 0 9] {
      lassign $item distance arrival name kind
      puts [format "  %s %s at %.1f ps, %+.1f ps from the mean" $kind $name $arrival [expr {$arrival - $mean}]]
    }
  } else {
    puts [format "PASS clock %s at %s: every sink within the band" $clock $corner]
  }
  lappend results "$clock mean_ps [format %.1f $mean]" "$clock skew_ps [format %.1f [expr {$maximum - $minimum}]]" \
    "$clock min_ps [format %.1f $minimum]" "$clock max_ps [format %.1f $maximum]"
}
foreach clock {clk ring_clk} {
  if {![dict exists $sinks $clock]} {
    puts "FAIL clock: no sink of $clock"
    incr failures
  }
}

# Write the figures for the top
file mkdir [file dirname $result_file]
set stream [open $result_file w]
puts $stream [join $results "\n"]
close $stream
if {$failures > 0} {
  exit 1
}
