# Synthesis of one level

# Take the arguments
# The partitions named in black_boxes stay as instances of hardened blocks.
lassign $argv level top out_dir black_boxes
set rtl_files [lrange $argv 4 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads
puts "synth: $level ($top), [llength $rtl_files] files, $threads threads"

# Read the slow-corner libraries
# The make include lists them, standard cells first so that they set the units (ps, fF), SRAM views last.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}

# Bar cells without a scan twin
# Only DFFHQN has a scan twin (SDFH) with the same output sense, so the flow can swap it in place. The weak
# xp cells, latches and scan flops stay out. Clock gates are used only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

# Keep registers as written
# Registers stay one to one with the RTL, so that the register-level checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set read_options [list -top $top]
foreach box $black_boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top

# Constrain in functional mode
# A grade of the block names its own constraints in SYNTH_SDC.
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$top.sdc"}]
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# Report size and timing
puts "synth: cells of $top"
report_cell_usage
report_design_area
puts "synth: worst setup path"
report_checks -path_count 1
report_wns
report_tns
