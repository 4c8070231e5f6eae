# Power grid

source $::env(FLOW_DIR)/platform.tcl
load_stage pins

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the rows
# M5 straps run over the macros too and join their M4 supply pins there.
lassign $m5_strap m5_width m5_spacing m5_offset
lassign $m6_strap m6_width m6_spacing m6_offset
if {$level eq "taiko_ovp"} {
  define_pdn_grid -name core -voltage_domains CORE
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins
# The straps start 1 um into each SRAM at a 5 um pitch, so that none ends over a pin's end.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

if {$level eq "taiko_ovp"} {
  # Mesh above the partitions
  # M7 straps cross the partitions' M6 pins, and M8 and M9 carry the supply down from the bumps. The cut
  # pitches keep the stacked vias at the deck's spacing.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $strap_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Straps over the partitions
  # Each partition's M7 straps stand in the columns of the channels' straps. Over a partition M7 is the
  # only signal layer and runs one way, so a net that crosses one comes down into the channel in the column
  # where it crossed. With the straps offset from each partition's own corner, a crossing over the map-cache
  # met a channel strap at its south edge, an edge without a track.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {ovp_lane ovp_map_cache}} {
      continue
    }
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set offset [expr {fmod(fmod(1.0 - $x, $strap_pitch) + $strap_pitch, $strap_pitch)}]
    set grid partition_[$inst getName]
    define_pdn_grid -name $grid -macro -instances [$inst getName] -voltage_domains CORE -halo 0
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.224 -pitch $strap_pitch -offset [format %.3f $offset]
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
  }
}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
