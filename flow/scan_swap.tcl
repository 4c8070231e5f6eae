# Scan flop swap

source $::env(FLOW_DIR)/platform.tcl
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Tie the scan inputs low until the chains are stitched
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie_low]
[$tie findITerm L] connect $tie_net

# Swap each flop for its scan twin
# The instance is made anew under the same name, because swapMaster needs equal pin lists.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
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
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage scan
