# Clock tree and timing repair

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage place

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. They are
# hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Build the trees of clk and ring_clk
# The router's own bounds on skew and slew come in CTS_ARGS from the tool setup.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args
report_cts -out_file $stage_dir/cts.rpt

# Find the leaf nets below a clock net
# The walk passes the tree's buffers and inverters and keeps only nets of the clock's own polarity that
# reach register clock pins.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root 0]
  while {$queue ne {}} {
    set queue [lassign $queue net inverted]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} $master]} {
        set reaches_register 1
      }
    }
    if {$reaches_register && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the register tree
# An SRAM clock pin loads about as much as 25 register clock pins, and the nearest leaf can be 50 um away.
# Each pin gets a buffer of its own beside it, fed from the net above the nearest leaf buffer, so that the
# SRAM is clocked with that leaf's registers and the leaf keeps its slew.
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 1]]
set index 0
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] - pin_x pin_y
  set best {}
  set best_distance {}
  foreach net [leaf_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no leaf of [$root getName] for [[$pin getInst] getName]"
  }
  set driver [[$best getFirstOutput] getInst]
  set feed $best
  if {[regexp {^BUF} [[$driver getMaster] getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  # Name the buffer and its net apart, or a parasitics reader takes the net's nodes for the buffer's pins.
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s clk by sram_clock_buffer_%d on %s, leaf driver %.1f um away" [[$pin getInst] getName] $index \
    [$feed getName] [expr {$best_distance / 1000.0}]]
  incr index
}

# Give a clock of few registers a buffer
# The tree builder may leave a clock of ten registers or fewer on its port net.
foreach clock_port {clk ring_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set sinks [llength [$net getITerms]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered && $sinks > 1} {
    insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
  }
}

# Count the port budgets from the tree
# The constraints place the port delays at the mean register clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair setup at SS and hold at FF
estimate_parasitics -placement
repair_design
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Check the scan enable tree
# Repairs build it of buffers and inverters.
set scan_enable [[$block findBTerm scan_en] getNet]
set fanouts {}
set queue [list $scan_enable]
while {$queue ne {}} {
  set queue [lassign $queue net]
  set loads [expr {[llength [$net getITerms]] - ([$net getFirstOutput] eq "NULL" ? 0 : 1)}]
  lappend fanouts $loads
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan_en tree: [llength $fanouts] nets, largest fanout [tcl::mathfunc::max {*}$fanouts]"

# Report the tree and both corners
estimate_parasitics -placement
report_paths cts
save_stage cts 1
report_corners cts
