# Scan chain expectations

set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set out_dir $::env(CHECK_OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
file mkdir $out_dir
puts "scan: $level from $def_file"

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
set partitions [expr {$level eq "taiko_ovp" ? {ovp_lane ovp_map_cache} : {}}]
foreach partition $partitions {
  read_lef $build/$partition/abstract/$partition.lef
}
if {![file exists $def_file]} {
  puts "FAIL scan: no layout $def_file"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]

# Chains of each level
# Partitions use ports 0 and 1. The top's own chains use ports 10 and 11, and each partition's chains pass
# through the ports of the scan table in the interface specification.
set clocks {clk ring_clk}
set own_base [expr {$level eq "taiko_ovp" ? 10 : 0}]
set partition_ports {u_lane0 0 u_lane1 2 u_lane2 4 u_lane3 6 u_map_cache 8}

# Find the clock port behind a register's clock pin
# The walk passes buffers, inverters and clock gates, and notes every inversion on the way.
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return {}
    }
  }
  return {}
}

# Sort the registers by clock
set counts [dict create clk 0 ring_clk 0]
set faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    puts "FAIL scan: [$inst getName] is a $master, which no chain can reach"
    incr faults
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  lassign $source port inverted
  if {$port ni $clocks || $inverted} {
    puts "FAIL scan: [$inst getName] is clocked from '$port' (inverted $inverted), which has no chain"
    incr faults
    continue
  }
  dict incr counts $port
}
if {$faults > 0} {
  exit 1
}

# Write the expected chains
# A chain of N scan flops returns each bit N shift cycles later, inverted when N is odd, because the scan flop
# has only an inverted output. A partition's chain seen from the top is a plain wire in the bench.
set chains {}
if {$level eq "taiko_ovp"} {
  dict for {name base} $partition_ports {
    if {[$block findInst $name] eq "NULL"} {
      puts "FAIL scan: the top has no partition $name"
      exit 1
    }
    foreach clock $clocks {
      lappend chains [list [expr {$base + [lsearch $clocks $clock]}] $clock 0 $name]
    }
  }
}
foreach clock $clocks {
  lappend chains [list [expr {$own_base + [lsearch $clocks $clock]}] $clock [dict get $counts $clock] $level]
}
foreach chain $chains {
  lassign $chain port clock length owner
  if {$owner eq $level} {
    puts [format "chain %d on %s: %d scan flops" $port $clock $length]
  } else {
    puts [format "chain %d on %s: through %s" $port $clock $owner]
  }
}

# Collect the ports as buses
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
    dict set widths $name [expr {$index + 1}]
  }
  dict set directions $name [$bterm getIoType]
}

# Write the bench's view of the design
# The resets are held inactive, as the tester holds them while it shifts. Other inputs than the shift
# controls are held at 0, which shift mode ignores.
set held_inactive {rst_n ring_rst_n}
set driven {clk ring_clk scan_en test_mode scan_in scan_out}
set stream [open $out_dir/scan_chains.svh w]
puts $stream "localparam int CHAIN_COUNT = [llength $chains];"
puts $stream "localparam int SCAN_WIDTH = [dict get $widths scan_in];"
puts $stream "localparam int CHAIN_PORT \[CHAIN_COUNT\] = '{[join [lmap chain $chains {lindex $chain 0}] {, }]};"
puts $stream "localparam int CHAIN_CLOCK \[CHAIN_COUNT\] = '{[join [lmap chain $chains {lsearch $clocks [lindex $chain 1]}] {, }]};"
puts $stream "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join [lmap chain $chains {lindex $chain 2}] {, }]};"
close $stream
set stream [open $out_dir/scan_design.svh w]
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$name ni $driven} {
    if {[dict get $directions $name] eq "INPUT"} {
      set level [expr {$name in $held_inactive ? "'1" : "'0"}]
      puts $stream "logic ${range}$name = $level;"
    } else {
      puts $stream "wire ${range}$name;"
    }
  }
  lappend connections "  .$name\($name\)"
}
puts $stream "[$block getName] dut (\n[join $connections ",\n"]\n);"
close $stream

# Write a stub of each partition for the top
# The stub joins scan_in to scan_out, so the top's bench sees whether each partition sits on its own ports.
set stream [open $out_dir/scan_partitions.sv w]
foreach partition $partitions {
  set master [[ord::get_db] findMaster $partition]
  set pins [dict create]
  set pin_directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    if {![dict exists $pins $name] || [dict get $pins $name] < $index + 1} {
      dict set pins $name [expr {$index + 1}]
    }
    dict set pin_directions $name [$mterm getIoType]
  }
  set ports {}
  set body {}
  dict for {name width} $pins {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    set direction [expr {[dict get $pin_directions $name] eq "INPUT" ? "input" : "output"}]
    lappend ports "  $direction logic ${range}$name"
    if {$direction eq "output" && $name ne "scan_out"} {
      lappend body "  assign $name = '0;"
    }
  }
  puts $stream "module $partition (\n[join $ports ",\n"]\n);"
  puts $stream [join $body "\n"]
  puts $stream "  assign scan_out = scan_in;"
  puts $stream "endmodule\n"
}
close $stream

# Rename inner nets that carry a port's name
# A DEF keeps nets and pins apart, but Verilog does not: such a net would become a second driver of the port
# in the written netlist.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    puts "scan: net [$net getName] is not on its port, renamed [$net getName]_inner"
    $net rename "[$net getName]_inner"
  }
}

# Write the netlist that the bench simulates
# Taps and fillers have no logic and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan: wrote $out_dir/netlist.v and the bench's view"
