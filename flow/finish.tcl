# Fill and final views

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

# Fill every row
# Taps stay where they are. Plain fillers are used, because decaps added after routing can break spacing to
# the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count unjoined supply pins
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# Write the layout and the netlist
# The netlist leaves out taps and fillers, which have no logic.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
set physical_cells {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$cell getName]]} {
      lappend physical_cells [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $stage_dir/final.v

# Time the extracted layout at both corners
# A layout that extraction refuses (shorts or opens) must not be taken for finished.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  file delete $stage_dir/final.odb
  error "extraction failed: $message"
}
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_finished final

# Count the fillers apart from the cells
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
set stream [open $stage_dir/final.rpt a]
puts $stream "fill_cells $fillers"
close $stream
puts "fill_cells $fillers"
