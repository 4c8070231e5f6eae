# Scan chain stitching

set block [ord::get_db_block]

# Find the clock port behind a clock pin
# The trace walks back through buffers, inverters and clock gates to a port of the block.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return {}
    }
    set iterm $next
  }
  return {}
}

# Remove the logic that drove a net that has lost its loads
# The walk goes back through each driver whose outputs all drive nothing, and stops at ports, supplies and
# cells that still have a load elsewhere.
proc remove_driver_cone {net} {
  set block [ord::get_db_block]
  set queue [list [$net getName]]
  while {$queue ne {}} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne {}} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set inputs {}
      set busy 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
          continue
        }
        if {![$iterm isOutputSignal]} {
          lappend inputs [$other getName]
        } elseif {[$other getName] ne $name} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      puts "scan: removing [$inst getName] ([[$inst getMaster] getName]), which drove only $name"
      odb::dbInst_destroy $inst
      lappend queue {*}$inputs
    }
    if {[$net getITerms] eq {}} {
      odb::dbNet_destroy $net
    }
  }
}

# Sort the scan flops by clock
set chain_clocks {clk ring_clk}
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni $chain_clocks} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops $port $inst
}

# Order a chain in columns, up one and down the next
# The number of columns is even, so a chain starts and ends at the south edge near the scan pins.
proc column_order {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set columns [expr {max(2, 2 * int(round(sqrt([llength $insts]) / 12.0)))}]
  set width [expr {double([$core dx]) / $columns}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {min($columns - 1, int(($x - [$core xMin]) / $width)) == $column} {
        lappend members [list $y $inst]
      }
    }
    set members [lsort -real -index 0 $members]
    if {$column % 2} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

# Stitch each chain from scan_in[k] to scan_out[k]
# A partition's chains use ports 0 and 1. The top's own chains follow the partitions' ports.
# No chain may end on a synchronizer's first stage, whose output can be metastable; such a flop is moved
# back in the chain.
set tie_net [$block findNet scan_si_tie_low]
foreach clock $chain_clocks {
  set chain [expr {$scan_port_base + [lsearch $chain_clocks $clock]}]
  set members [column_order [dict get $flops $clock]]
  if {$members eq {}} {
    continue
  }
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $members $last] getName]]} {
    incr last -1
  }
  set keeper [lindex $members $last]
  set members [lreplace $members $last $last]
  lappend members $keeper

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive scan_out[k] from the last flop
  # Synthesis tied the port low and buffered the tie. That cone is removed with its nets, because a buffer
  # left on a net named after the port is joined to the port again when a netlist is written.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_driver_cone $old_net
  }
  $scan_out connect $previous
  puts "chain $chain on $clock: [llength $members] flops, ends at [[lindex $members end] getName]"
}

# Remove the scan input tie
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [$block findInst scan_si_tie]
  odb::dbNet_destroy $tie_net
}
