# Constraints of one mode

source $::env(FLOW_DIR)/platform.tcl

# Read the finished layout at both corners
# The flow's own parasitics give the routed tree's clock arrivals, from which the budgets count. One file
# serves every corner, so each budget counts from the register nearest the mean arrival at SS and FF
# together, as in the final stage's report.
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD)/$level/final/final.odb
read_spef $::env(BUILD)/$level/final/final.spef

# Write the mode's constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUT)
set stream [open $::env(SDC_OUT)]
set text [read $stream]
close $stream

# Count the budgets from ungated registers
# A timer may stop the clock at a clock gate whose test enable is held, as OpenSTA does at every ICGx1 in
# shift, and then times nothing that counts from a register behind it. Each clock's reference therefore moves
# to the ungated register nearest the mean arrival of all its registers, the arrival the budgets count from.
source $::env(FLOW_DIR)/handoff_reference.tcl
set set_name [file tail $stage_dir]
set references {}
foreach {match clock pin} [regexp -all -inline -- \
  {-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "handoff: $clock has the references [dict keys $pins], where one was expected"
  }
  set previous [lindex [dict keys $pins] 0]
  lassign [reference_choose $clock] chosen gaps counts means
  puts [format "handoff: %s %s %s registers %d ungated, %d gated, %d behind other cells, mean %s" \
    $set_name $::env(SDC_MODE) $clock [dict get $counts ungated] [dict get $counts gated] [dict get $counts other] \
    [join [lmap {corner mean} $means { format "%.2f ps at %s" $mean $corner }] " and "]]
  puts "handoff: $set_name $::env(SDC_MODE) $clock reference was $previous"
  puts [format "handoff: %s %s %s reference is %s, %s off the mean" $set_name $::env(SDC_MODE) $clock $chosen \
    [join [lmap {corner gap} $gaps { format "%.3f ps at %s" $gap $corner }] " and "]]
  set text [string map [list "-reference_pin \[get_pins {$previous}\]" "-reference_pin \[get_pins {$chosen}\]"] $text]
}

# Let every corner drive the ports with its own cells
# With two corners loaded the driving cells are written with the slow library's name, which a fast session
# would then time the ports and the clock pins by.
set stream [open $::env(SDC_OUT) w]
puts -nonewline $stream [regsub -all {(set_driving_cell) -library \S+} $text {\1}]
close $stream
puts "handoff: wrote $::env(SDC_OUT)"
