# SLVT share

set level $::env(LEVEL)
set def_file $::env(CHECK_DEF)
set limit 28.0
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
puts "slvt: $level from $def_file"

# Read the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "taiko_ovp"} {
  foreach partition {ovp_lane ovp_map_cache} {
    read_lef $build/$partition/abstract/$partition.lef
  }
}
if {![file exists $def_file]} {
  puts "FAIL slvt: no file $def_file"
  exit 1
}
read_def $def_file

# Count standard cells by threshold voltage
# Taps, fillers and decaps hold no logic and are left out, as are macros and partitions.
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    lappend other $name
  }
}
if {$other ne {}} {
  puts "FAIL slvt: [llength $other] cells of no known flavor, such as [lindex $other 0]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL slvt: no standard cell in $def_file"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set text [format "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" $share $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
if {$share > $limit} {
  puts "FAIL slvt: $text, limit [format %.0f $limit]%"
  exit 1
}
puts "PASS slvt: $text"
