# Floorplan and scan check

# Read the settings
set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) [file dirname [file normalize [info script]]]
}
source $::env(FLOW_DIR)/settings/[expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : $level}].tcl
puts "check: $level from $def_file"

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
foreach partition $partitions {
  read_lef $build/$partition/abstract/$partition.lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]

set failures 0
proc fail {rule message} {
  global failures
  puts "FAIL $rule: $message"
  incr failures
}
proc pass {rule message} {
  puts "PASS $rule: $message"
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Classify the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

# Check the outline against the settings
set die [$block getDieArea]

# Take the core from the settings
# A DEF gives the core only as the span of its rows, which the macro rows cut, so it is rebuilt from the die
# and the settings' margin.
set margin [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
set core [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set die_size [list [um [$die dx]] [um [$die dy]]]
if {abs([lindex $die_size 0] - $die_width) > 0.001 || abs([lindex $die_size 1] - $die_height) > 0.001} {
  fail outline "die [format {%.3f x %.3f} {*}$die_size] um, settings give [format {%.3f x %.3f} $die_width $die_height]"
} else {
  pass outline "die [format {%.3f x %.3f} {*}$die_size] um"
}

# Check utilization and aspect in a partition
# The outline holds standard cells and macros at 56% of the core, and the partition is near square. The
# map-cache is 1.25 times as wide as high, because its row of eight macros sets the width.
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$partitions eq {}} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  set text [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f x %.1f um)" $utilization $cell_area $macro_area $core_width $core_height]
  if {abs($utilization - 56.0) > 3.0} {
    fail utilization "$text, target 56% within 3 points"
  } else {
    pass utilization $text
  }
  set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
  if {$aspect > 1.3} {
    fail aspect [format "core sides in the ratio %.2f, at most 1.3" $aspect]
  } else {
    pass aspect [format "core sides in the ratio %.2f" $aspect]
  }
}

# Check the keep-outs around macros
# No row and no standard cell may come within the halo of a macro.
if {$macro_halo <= 0} {
  fail keepout "the settings give no macro halo"
}
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
  foreach cell $cells {
    if {[$cell getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set area [$cell getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      lappend intruders "cell [$cell getName] at [$inst getName]"
    }
  }
}
if {$intruders ne {}} {
  fail keepout "[llength $intruders] inside a [format %.2f $macro_halo] um halo, such as [lrange $intruders 0 2]"
} else {
  pass keepout "[llength $macros] macros keep [format %.2f $macro_halo] um clear"
}

# Find the side on which a macro has its pins
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

proc x_centre {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc by_x {insts} {
  return [lmap pair [lsort -integer -index 0 [lmap inst $insts { list [x_centre $inst] $inst }]] { lindex $pair 1 }]
}

proc of_master {insts name} {
  set found {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

# Check the macro arrangement
# A macro counts as on an edge when it lies within one row of it.
set row_height [expr {round(0.27 * $dbu)}]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set problems {}
switch $level {
  ovp_lane {
    # Lane: three macros on the north edge, the instance-table ways facing each other west of centre and
    # the template facing the logic east of centre
    set ways [by_x [of_master $macros fakeram_256x64]]
    set templates [of_master $macros fakeram_256x128]
    if {[llength $ways] != 2 || [llength $templates] != 1} {
      lappend problems "expected two fakeram_256x64 and one fakeram_256x128"
    } else {
      foreach inst [concat $ways $templates] {
        if {abs([[$inst getBBox] yMax] - [$core yMax]) > $row_height} {
          lappend problems "[$inst getName] is off the north edge of the core"
        }
      }
      lassign $ways west east
      if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
        lappend problems "the ways' pins do not face each other ([$west getOrient], [$east getOrient])"
      }
      if {[x_centre $east] > $core_centre_x} {
        lappend problems "the ways are not west of centre"
      }
      set template [lindex $templates 0]
      if {[x_centre $template] < $core_centre_x || [pin_side $template] ne "west"} {
        lappend problems "the template is not east of centre with its pins toward the logic ([$template getOrient])"
      }
    }
  }
  ovp_map_cache {
    # Map-cache: eight macros in one row across the middle, each way a facing pair
    set row [by_x [of_master $macros fakeram_256x128]]
    if {[llength $row] != 8} {
      lappend problems "expected eight fakeram_256x128, found [llength $row]"
    } else {
      set bottoms [lsort -unique [lmap inst $row { [$inst getBBox] yMin }]]
      if {[llength $bottoms] != 1} {
        lappend problems "the macros do not stand in one row"
      }
      set first [[lindex $row 0] getBBox]
      set middle [expr {([$first yMin] + [$first yMax]) / 2}]
      if {abs($middle - $core_centre_y) > 0.1 * [$core dy]} {
        lappend problems "the row is not across the middle of the core"
      }
      foreach {west east} $row {
        if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
          lappend problems "[$west getName] and [$east getName] do not face each other"
        }
      }
    }
  }
  taiko_ovp {
    # Top: lanes 0 and 1 upright on the north edge, lanes 2 and 3 mirrored about the x axis on the south
    # edge, the map-cache between them with channels of at most 10 um
    set expected {u_lane0 {R0 north} u_lane1 {R0 north} u_lane2 {MX south} u_lane3 {MX south} u_map_cache {R0 middle}}
    dict for {name place} $expected {
      lassign $place orient edge
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "no instance $name"
        continue
      }
      if {[$inst getOrient] ne $orient} {
        lappend problems "$name is [$inst getOrient], not $orient"
      }
      set box [$inst getBBox]
      if {($edge eq "north" && abs([$box yMax] - [$core yMax]) > $row_height) || ($edge eq "south" && abs([$box yMin] - [$core yMin]) > $row_height)} {
        lappend problems "$name is off the $edge edge"
      }
    }
    set middle [$block findInst u_map_cache]
    if {$middle ne "NULL"} {
      foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
        set lane [$block findInst $name]
        if {$lane eq "NULL"} {
          continue
        }
        set gap [expr {$name in {u_lane0 u_lane1} ? [[$lane getBBox] yMin] - [[$middle getBBox] yMax] : [[$middle getBBox] yMin] - [[$lane getBBox] yMax]}]
        if {[um $gap] > 10.0 || $gap < 0} {
          lappend problems [format "the channel between %s and the map-cache is %.2f um" $name [um $gap]]
        }
      }
    }
  }
}
if {$problems ne {}} {
  foreach problem $problems {
    fail macros $problem
  }
} else {
  pass macros "[llength $macros] macros placed and faced as planned"
}

# Find the edge of a pin
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc signal_pins {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# Check that each group of pins sits on its edge
proc expect_edge {group patterns edge} {
  set pins [signal_pins $patterns]
  if {$pins eq {}} {
    fail pins "no pin of the $group group ($patterns)"
    return
  }
  set wrong {}
  foreach bterm $pins {
    set actual [edge_of $bterm]
    if {$actual ne $edge} {
      lappend wrong "[$bterm getName] ($actual)"
    }
  }
  if {$wrong ne {}} {
    fail pins "[llength $wrong] of [llength $pins] $group pins are off the $edge edge, such as [lrange $wrong 0 2]"
  } else {
    pass pins "[llength $pins] $group pins on the $edge edge"
  }
}

# Check that groups on the south edge follow each other from west to east
proc expect_order {groups} {
  set previous {}
  set previous_east {}
  foreach {group patterns} $groups {
    set xs [lmap bterm [signal_pins $patterns] { [$bterm getBBox] xMin }]
    if {$xs eq {}} {
      fail pin_order "no pin of the $group group ($patterns)"
      return
    }
    set west [tcl::mathfunc::min {*}$xs]
    if {$previous ne {} && $west <= $previous_east} {
      fail pin_order "$group pins start west of the last $previous pin"
      return
    }
    set previous $group
    set previous_east [tcl::mathfunc::max {*}$xs]
  }
  pass pin_order "[join [dict keys $groups] {, }] from west to east"
}

set clock_and_scan {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}
switch $level {
  ovp_lane {
    # Lane: every signal pin on the south edge, in data-flow order
    expect_edge all * south
    expect_order [list \
      ingress {in_valid in_ready in_last in_data*} \
      ring {ring_in_* ring_out_* ring_node*} \
      "clock and scan" $clock_and_scan \
      lookup {lookup_*} \
      egress {out_*}]
  }
  ovp_map_cache {
    # Map-cache: links of lanes 0 and 1 north, of lanes 2 and 3 south, feedthroughs out on the east edge
    set north_lookup {}
    set south_lookup {}
    foreach {name width} {lookup_req_valid 1 lookup_req_ready 1 lookup_req_key 140 lookup_rsp_valid 1 lookup_rsp_hit 1 lookup_rsp_template 8 lookup_rsp_instance 24} {
      for {set bit 0} {$bit < 4 * $width} {incr bit} {
        if {$bit < 2 * $width} {
          lappend north_lookup "$name\\\[$bit\\\]"
        } else {
          lappend south_lookup "$name\\\[$bit\\\]"
        }
      }
    }
    expect_edge "lanes 0 and 1 lookup" $north_lookup north
    expect_edge "lanes 2 and 3 lookup" $south_lookup south
    set lane0_in {}
    set lane2_in {}
    foreach {name width} {valid 1 ready 1 last 1 data 128 meta 32 length 8 status 3} {
      for {set bit 0} {$bit < 2 * $width} {incr bit} {
        if {$bit < $width} {
          lappend lane0_in "feedthrough_in_$name\\\[$bit\\\]"
        } else {
          lappend lane2_in "feedthrough_in_$name\\\[$bit\\\]"
        }
      }
    }
    expect_edge "lane 0 feedthrough" $lane0_in north
    expect_edge "lane 2 feedthrough" $lane2_in south
    expect_edge "feedthrough out" {feedthrough_out_*} east
  }
  taiko_ovp {
    # Top: ingress west, egress east, ring north, clock, reset and scan south
    expect_edge ingress {in_*} west
    expect_edge egress {out_*} east
    expect_edge ring {ring_*} north
    expect_edge "clock and scan" {clk rst_n scan_en test_mode scan_in* scan_out*} south
  }
}

# Check the routing layers
# Partitions route on M1 to M6 and the top up to M7. No pin and no supply wire may lie above that.
set planned_layer [expr {$partitions eq {} ? "M6" : "M7"}]
set supply_layer [expr {$partitions eq {} ? "M6" : "M9"}]
if {$top_layer ne $planned_layer} {
  fail layers "the settings route up to $top_layer, the plan to $planned_layer"
}
set top_level [[$tech findLayer $planned_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high "supply [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
if {$high ne {}} {
  fail layers "[llength $high] shapes above the planned layers, such as [lrange $high 0 2]"
} elseif {$top_layer eq $planned_layer} {
  pass layers "signals up to $planned_layer, supplies up to $supply_layer"
}

# Trace a clock pin back to its port
# The trace passes buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set iterm {}
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq {}} {
      return {}
    }
  }
  return {}
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Find where a chain goes on from a net
# The search passes buffers and inverters that repair may have put on the chain, and returns scan inputs of
# flops, scan inputs of partitions and scan output ports.
proc chain_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {$queue ne {}} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $inst $pin]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walk one chain from its scan input port
# The result is the chain's flops and partition pins, or an error that says where it breaks.
proc walk_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set members {}
  for {set step 0} {$step < 1000000} {incr step} {
    if {$net eq "NULL"} {
      return [list error "$port: the chain stops at an unconnected pin after [llength $members] members"]
    }
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      return [list error "$port: [llength $next] ways on from net [$net getName] after [llength $members] members"]
    }
    lassign [lindex $next 0] kind object pin
    switch $kind {
      port {
        return [list end $object $members]
      }
      flop {
        lappend members [list flop $object]
        set net [[$object findITerm QN] getNet]
      }
      partition {
        lappend members [list partition $object $pin]
        set net [[$object findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
    }
  }
  return [list error "$port: no end found"]
}

# Check the scan chains
# Each level has one chain for each clock of its own logic, and the top passes on each partition's chains
# through its own ports.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[regexp {^(DFF|SDFL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}
if {$plain_flops ne {}} {
  fail scan "[llength $plain_flops] flops have no scan, such as [lrange $plain_flops 0 2]"
}
switch $level {
  taiko_ovp {
    set chains {}
    foreach lane {0 1 2 3} {
      lappend chains [expr {2 * $lane}] [list partition u_lane$lane {scan_in[0]}]
      lappend chains [expr {2 * $lane + 1}] [list partition u_lane$lane {scan_in[1]}]
    }
    lappend chains 8 {partition u_map_cache {scan_in[0]}} 9 {partition u_map_cache {scan_in[1]}}
    lappend chains 10 {flops clk} 11 {flops ring_clk}
  }
  default {
    set chains {0 {flops clk} 1 {flops ring_clk}}
  }
}
set chained {}
dict for {index expected} $chains {
  set port "scan_in\[$index\]"
  set result [walk_chain $port]
  if {[lindex $result 0] eq "error"} {
    fail scan [lindex $result 1]
    continue
  }
  lassign $result - end members
  if {$end ne "scan_out\[$index\]"} {
    fail scan "$port ends at $end"
    continue
  }
  set problems {}
  if {[lindex $expected 0] eq "partition"} {
    lassign $expected - instance pin
    set partition_pins [lmap member $members { if {[lindex $member 0] ne "partition"} continue; list [[lindex $member 1] getName] [lindex $member 2] }]
    if {[llength $members] != 1 || $partition_pins ne [list [list $instance $pin]]} {
      lappend problems "passes [llength $members] members, not $instance/$pin alone"
    }
  } else {
    set clock [lindex $expected 1]
    set count 0
    foreach member $members {
      lassign $member kind inst
      if {$kind ne "flop"} {
        lappend problems "passes partition pin [$inst getName]/[lindex $member 2]"
        continue
      }
      incr count
      if {[dict exists $chained [$inst getName]]} {
        lappend problems "passes [$inst getName] twice"
      }
      dict set chained [$inst getName] 1
      set source [clock_source [$inst findITerm CLK]]
      if {$source ne $clock} {
        lappend problems "takes [$inst getName], clocked from '$source'"
      }
    }
    if {$count == 0} {
      lappend problems "holds no flop"
    } elseif {[string match *first_stage* [[lindex $members end 1] getName]]} {
      lappend problems "ends on the synchronizer stage [[lindex $members end 1] getName]"
    }
  }
  if {$problems ne {}} {
    fail scan "$port to $end: [llength $problems] faults, such as [lrange $problems 0 2]"
  } else {
    pass scan "$port to $end through [llength $members] members"
  }
}
set unchained [lmap name [dict keys $scan_flops] { if {[dict exists $chained $name]} continue; set name }]
if {$unchained ne {}} {
  fail scan "[llength $unchained] scan flops are on no chain, such as [lrange $unchained 0 2]"
} elseif {[dict size $scan_flops] > 0} {
  pass scan "all [dict size $scan_flops] scan flops are on a chain"
}

# Report the verdict
if {$failures > 0} {
  puts "check: $level FAILED, $failures faults"
  exit 1
}
puts "check: $level passed"
