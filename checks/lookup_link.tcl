# Lookup links of the top

set def_file $::env(CHECK_DEF)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
puts "lookup: taiko_ovp from $def_file"

# Read the buffer and inverter libraries
# A cell counts as a buffer or an inverter only when the kit's liberty gives it that function (is_buffer or
# is_inverter). Every such cell of the kit, hold buffers and clock inverters included, is in its INVBUF
# library, so any master not found there is a gate, a flop or a macro.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITION_LEFS)]} {
  set partition_lefs $::env(PARTITION_LEFS)
} else {
  set partition_lefs [list $build/ovp_lane/abstract/ovp_lane.lef $build/ovp_map_cache/abstract/ovp_map_cache.lef]
}
foreach file [concat $partition_lefs [list $def_file]] {
  if {![file exists $file]} {
    puts "FAIL lookup: no file $file"
    exit 1
  }
}
foreach file $partition_lefs {
  read_lef $file
}
read_def $def_file
set block [ord::get_db_block]

# Find the partitions
set map_cache [$block findInst u_map_cache]
if {$map_cache eq "NULL" || [[$map_cache getMaster] getName] ne "ovp_map_cache"} {
  puts "FAIL lookup: no ovp_map_cache instance u_map_cache"
  exit 1
}
set partitions [list $map_cache]
for {set lane 0} {$lane < 4} {incr lane} {
  set lanes($lane) [$block findInst u_lane$lane]
  if {$lanes($lane) eq "NULL" || [[$lanes($lane) getMaster] getName] ne "ovp_lane"} {
    puts "FAIL lookup: no ovp_lane instance u_lane$lane"
    exit 1
  }
  lappend partitions $lanes($lane)
}

# Link signals from the RTL
# Name, width at the lane and the side that drives it. The map-cache holds lane i in slice i.
set signals {
  lookup_req_valid    1   lane
  lookup_req_key      140 lane
  lookup_req_ready    1   map_cache
  lookup_rsp_valid    1   map_cache
  lookup_rsp_hit      1   map_cache
  lookup_rsp_template 8   map_cache
  lookup_rsp_instance 24  map_cache
}
set expected_links 28
set expected_bits 704

# Classify a master
# Cells that are neither buffers nor inverters are named by the kit's families, for the message alone.
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }
  set cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$cell ne "" && [get_property $cell is_buffer]} {
    set kind buffer
  } elseif {$cell ne "" && [get_property $cell is_inverter]} {
    set kind inverter
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    set kind flop
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    set kind latch
  } elseif {[regexp {^ICG} $name]} {
    set kind "clock gate"
  } else {
    set kind gate
  }
  set kinds($name) $kind
  return $kind
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace one bit
# Walks every net from the driving pin through buffers and inverters and returns the longest chain, or a
# list of faults. An inverter adds one to the count of inverters on its path.
proc trace_bit {source target_inst target_pin} {
  global partitions
  set faults {}
  set reached 0
  set longest 0
  set visited [dict create]
  set stack [list [list $source 0 0]]
  while {$stack ne {}} {
    lassign [lindex $stack end] driver inverters depth
    set stack [lrange $stack 0 end-1]
    set net [$driver getNet]
    set driver_name "[[$driver getInst] getName] [[$driver getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend faults "$driver_name is not connected"
      continue
    }
    if {[dict exists $visited [$net getName]]} {
      lappend faults "net [$net getName] is reached twice"
      continue
    }
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$inst in $partitions} {
        if {$inst eq $target_inst && $pin eq $target_pin} {
          if {$inverters % 2} {
            set count [expr {$inverters == 1 ? "1 inverter" : "$inverters inverters"}]
            lappend faults "inverted by $count"
          } else {
            incr reached
            set longest [expr {max($longest, $depth)}]
          }
        } elseif {[$iterm isOutputSignal]} {
          lappend faults "also driven by [$inst getName] $pin"
        } else {
          lappend faults "reaches [$inst getName] $pin"
        }
        continue
      }
      set kind [cell_kind $master]
      if {[$iterm isOutputSignal]} {
        lappend faults "also driven by [$inst getName] ([$master getName])"
      } elseif {$kind in {buffer inverter}} {
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          lappend faults "ends at [$inst getName] ([$master getName])"
        } else {
          lappend stack [list $output [expr {$inverters + ($kind eq "inverter")}] [expr {$depth + 1}]]
        }
      } else {
        lappend faults "$kind [$inst getName] ([$master getName]) on the path"
      }
    }
    foreach bterm [$net getBTerms] {
      incr loads
      lappend faults "reaches the top port [$bterm getName]"
    }
    if {$loads == 0} {
      lappend faults "net [$net getName] ends at $driver_name"
    }
  }
  if {$faults eq {} && $reached != 1} {
    lappend faults "never reaches [$target_inst getName] $target_pin"
  }
  return [list $faults $longest]
}

# Trace every bit of every link
set links 0
set bits 0
set failed_bits 0
set longest 0
set longest_bit ""
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {name width side} $signals {
    set link_faults 0
    set missing {}
    for {set bit 0} {$bit < $width} {incr bit} {
      set lane_pin [expr {$width == 1 ? $name : "$name\[$bit\]"}]
      set map_cache_pin "$name\[[expr {$width * $lane + $bit}]\]"
      set lane_iterm [$lanes($lane) findITerm $lane_pin]
      set map_cache_iterm [$map_cache findITerm $map_cache_pin]
      set label "lane $lane $lane_pin (u_map_cache $map_cache_pin)"
      if {$lane_iterm eq "NULL" || $map_cache_iterm eq "NULL"} {
        lappend missing $bit
        continue
      }
      if {$side eq "lane"} {
        set source $lane_iterm
        set target $map_cache
        set target_pin $map_cache_pin
      } else {
        set source $map_cache_iterm
        set target $lanes($lane)
        set target_pin $lane_pin
      }
      if {![$source isOutputSignal]} {
        puts "FAIL lookup: $label, [[$source getInst] getName] [[$source getMTerm] getName] is not an output"
        incr link_faults
        continue
      }
      lassign [trace_bit $source $target $target_pin] faults depth
      foreach fault $faults {
        puts "FAIL lookup: $label, $fault"
      }
      if {$faults ne {}} {
        incr link_faults
        continue
      }
      incr bits
      if {$depth > $longest || $longest_bit eq ""} {
        set longest $depth
        set longest_bit $label
      }
    }
    if {$missing ne {}} {
      puts "FAIL lookup: lane $lane $name, [llength $missing] of $width bits have no pin on a partition"
      incr link_faults [llength $missing]
    }
    incr failed_bits $link_faults
    if {$link_faults == 0} {
      incr links
    }
  }
}

# Look for lookup pins outside the links
set lane_bits [tcl::mathop::+ {*}[lmap {name width side} $signals {set width}]]
set stray_pins 0
foreach {inst covered} [list $lanes(0) $lane_bits $map_cache [expr {4 * $lane_bits}]] {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match lookup_* [$mterm getName]]} {
      incr count
    }
  }
  if {$count != $covered} {
    puts "FAIL lookup: [[$inst getMaster] getName] has $count lookup pins, the links cover $covered"
    incr stray_pins
  }
}

# Report
puts "lookup: $links of $expected_links links and $bits of $expected_bits bits register-free"
puts "lookup: longest chain $longest cells[expr {$longest > 0 ? ", at $longest_bit" : ""}]"
if {$failed_bits > 0 || $stray_pins > 0 || $links != $expected_links || $bits != $expected_bits} {
  puts "FAIL lookup: $bits of $expected_bits bits pass, $failed_bits fail"
  exit 1
}
puts "PASS lookup: $links links, $bits bits through buffers and inverters alone, longest chain $longest cells"
