# Scan chains of the frozen lane

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

# Trace a scan input back to the flop or port that feeds it
# The walk passes the hold buffers and inverters on a link, and counts the inverters.
proc link_source {net {own_port {}}} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $own_port} {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      error "net [$net getName] of a scan link has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName] $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      error "scan link through [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan link from [$net getName] too long"
}

# Write each flop's link and each scan output's source
set stream [open $::env(CHAINS) w]
set links 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  puts $stream [concat [list si [$inst getName]] [link_source [$si getNet]]]
  incr links
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    puts $stream [concat [list out [$bterm getName]] [link_source [$bterm getNet] [$bterm getName]]]
  }
}
close $stream
puts "eco: $links scan links of the frozen lane in $::env(CHAINS)"
