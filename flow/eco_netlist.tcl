# Target netlist of the ECO lane

source $::env(FLOW_DIR)/platform.tcl
read_verilog $::env(ECO_SYNTH)
link_design ovp_lane
set block [ord::get_db_block]
set db [ord::get_db]

# Read the frozen lane's scan links
set links {}
set outputs {}
set stream [open $::env(CHAINS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name source_kind source inverted
  if {$inverted} {
    error "the frozen link into $name is inverted, which this script does not rebuild"
  }
  if {$kind eq "si"} {
    dict set links $name [list $source_kind $source]
  } else {
    dict set outputs $name [list $source_kind $source]
  }
}
close $stream

# Swap each flop for its scan twin, as the frozen flow did
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  lappend flops $scan_flop
}

# Find the net that a link starts from
proc source_net {source_kind source} {
  set block [ord::get_db_block]
  if {$source_kind eq "port"} {
    set bterm [$block findBTerm $source]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $source]
      $bterm connect $net
    }
    return $net
  }
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    error "scan source $source is not in the new netlist"
  }
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Keep every frozen link, and append the new flops to the clk chain
# The new flops follow the last flop of chain 0, in name order, so that only the link into scan_out[0] changes.
set new_flops {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $links $name]} {
    [$inst findITerm SI] connect [source_net {*}[dict get $links $name]]
  } else {
    lappend new_flops $name
  }
}
set new_flops [lsort $new_flops]
set previous [dict get $outputs "scan_out\[0\]"]
foreach name $new_flops {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect [source_net {*}$previous]
  set previous [list flop $name]
}
dict set outputs "scan_out\[0\]" $previous
puts "eco: [llength $flops] scan flops, [llength $new_flops] new ones appended to chain 0"

# Drive the scan outputs from their chains' last flops
# Synthesis tied them low through a tie cell and buffers, which go.
foreach {port source} $outputs {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  set net [source_net {*}$source]
  $bterm connect $net
  while {$old_net ne "NULL" && [$old_net getITerms] ne {}} {
    set driver {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [llength [$old_net getITerms]] > 1} {
      break
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
}

write_verilog $::env(ECO_TARGET)
puts "eco: wrote $::env(ECO_TARGET)"
