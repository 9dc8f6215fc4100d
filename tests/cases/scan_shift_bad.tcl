# a database with three chain faults that scripts/scan_shift.sh must report: chain 3 one flop short, the
# outputs of chains 7 and 8 exchanged, chain 12 cut
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# the SI pin that a net reaches, through buffers and inverters
proc next_scan_input {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "no scan flop behind [$net getName]"
}

# SI of the flop at a position in a chain, counted from 0
proc chain_scan_input {chain position} {
  set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
  for {set i 0} {1} {incr i} {
    set scan_input [next_scan_input $net]
    if {$i == $position} {
      return $scan_input
    }
    set net [[[$scan_input getInst] findITerm QN] getNet]
  }
}

# chain 3: the flop after the tenth takes the tenth's scan input, so the tenth drops out
set tenth [chain_scan_input 3 9]
set eleventh [next_scan_input [[[$tenth getInst] findITerm QN] getNet]]
$eleventh disconnect
$eleventh connect [$tenth getNet]

# chains 7 and 8: the drivers of their outputs exchanged
foreach chain {7 8} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  dict set port_nets $chain $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers $chain $iterm
    }
  }
}
foreach chain {7 8} {
  [dict get $drivers $chain] disconnect
}
[dict get $drivers 7] connect [dict get $port_nets 8]
[dict get $drivers 8] connect [dict get $port_nets 7]

# chain 12: open at the twentieth flop
[chain_scan_input 12 19] disconnect

odb::write_db [ord::get_db] $::env(CASE_ODB)
