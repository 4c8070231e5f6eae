# Constraint and supply checks

# Fail on a constraint that matches nothing
# The constraints are read again into a log, since the timer only warns about a name that it cannot find.
set sdc_log $stage_dir/sdc_read.log
sta::redirect_file_begin $sdc_log
read_sdc $::env(SDC)
sta::redirect_file_end
set stream [open $sdc_log]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} [read $stream]]
close $stream
if {[llength $sdc_warnings] > 0} {
  puts [join $sdc_warnings "\n"]
  error "[llength $sdc_warnings] constraint warnings in $::env(SDC)"
}

# Fail on an unconstrained endpoint
# The raw resets have no input delay, so the timer lists their synchronizers' first stages as unconstrained
# although a maximum delay bounds them. An endpoint counts as constrained when some path to it is timed.
set setup_log $stage_dir/check_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set stream [open $setup_log]
set listed [regexp -all -inline -line {^  \S+$} [read $stream]]
close $stream
set unconstrained {}
foreach name $listed {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained "\n"]
  error "[llength $unconstrained] unconstrained endpoints"
}
puts "constraints: every endpoint is timed, and every name in the constraints matches"

# Fail on an illegal macro
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
}
puts "macros: [llength $macros] placed inside the die, none overlapping"
