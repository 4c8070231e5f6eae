# Utilization, aspect and channels

set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
puts "outline: $level from $def_file"

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITION_LEFS)]} {
  set partition_lefs $::env(PARTITION_LEFS)
} elseif {$level eq "taiko_ovp"} {
  set partition_lefs [list $build/ovp_lane/abstract/ovp_lane.lef $build/ovp_map_cache/abstract/ovp_map_cache.lef]
} else {
  set partition_lefs {}
}
foreach file [concat $partition_lefs [list $def_file]] {
  if {![file exists $file]} {
    puts "FAIL outline: no file $file"
    exit 1
  }
}
foreach file $partition_lefs {
  read_lef $file
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

# Utilization and aspect of a partition
# Standard cells and macros over the core, taps and fillers aside, held to 56% within 3 points. The core's
# longer side may be at most 1.3 times the shorter.
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set blocks {}
if {$level ne "taiko_ovp"} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set text [format "%.1f%% (%d cells of %.1f um2, macros %.1f um2, core %.2f x %.2f um)" $utilization $cells \
    $cell_area $macro_area $core_width $core_height]
  if {abs($utilization - 56.0) > 3.0} {
    puts "FAIL utilization: $text, target 56% within 3 points"
    incr failures
  } else {
    puts "PASS utilization: $text"
  }
  set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
  if {$aspect > 1.3} {
    puts [format "FAIL aspect: core sides in the ratio %.3f, at most 1.3" $aspect]
    incr failures
  } else {
    puts [format "PASS aspect: core sides in the ratio %.3f" $aspect]
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {ovp_lane ovp_map_cache}} {
      lappend blocks $inst
    }
  }
  if {[llength $blocks] != 5} {
    puts "FAIL channel: the top holds [llength $blocks] partitions, not 5"
    exit 1
  }
}

# Channels between partitions
# Two partitions that face each other across a gap that no third one crosses have a channel between them,
# which must be 10 um or less and must not be negative.
proc overlaps {low1 high1 low2 high2} {
  return [expr {$low1 < $high2 && $low2 < $high1}]
}

set channels 0
foreach first $blocks {
  foreach second $blocks {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[overlaps [$a xMin] [$a xMax] [$b xMin] [$b xMax]]} {
      set low [expr {min([$a yMax], [$b yMax])}]
      set high [expr {max([$a yMin], [$b yMin])}]
      set gap [list [expr {max([$a xMin], [$b xMin])}] $low [expr {min([$a xMax], [$b xMax])}] $high]
    } elseif {[overlaps [$a yMin] [$a yMax] [$b yMin] [$b yMax]]} {
      set low [expr {min([$a xMax], [$b xMax])}]
      set high [expr {max([$a xMin], [$b xMin])}]
      set gap [list $low [expr {max([$a yMin], [$b yMin])}] $high [expr {min([$a yMax], [$b yMax])}]]
    } else {
      continue
    }
    set width [expr {($high - $low) / $dbu}]
    lassign $gap x0 y0 x1 y1
    set crossed 0
    foreach third $blocks {
      if {$third eq $first || $third eq $second} {
        continue
      }
      set c [$third getBBox]
      if {[overlaps [$c xMin] [$c xMax] [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] && \
          [overlaps [$c yMin] [$c yMax] [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]} {
        set crossed 1
      }
    }
    if {$crossed} {
      continue
    }
    incr channels
    set text [format "%s to %s, %.3f um" [$first getName] [$second getName] $width]
    if {$width > 10.0 || $width < 0.0} {
      puts "FAIL channel: $text, limit 0 to 10 um"
      incr failures
    } else {
      puts "PASS channel: $text"
    }
  }
}
if {$blocks ne {} && $channels == 0} {
  puts "FAIL channel: no two partitions face each other"
  incr failures
}
if {$failures > 0} {
  exit 1
}
