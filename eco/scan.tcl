source [file join [file dirname [info script]] .. flow scan_order.tcl]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# the clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set start $net
  set source ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_sources($start) $source
  return $source
}

# the instance or port that drives a net, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        break
      }
      return [list inst $inst]
    }
  }
  return {}
}

proc pin_location {iterm} {
  global pin_locations
  if {![info exists pin_locations($iterm)]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set pin_locations($iterm) [list $x $y]
  }
  return $pin_locations($iterm)
}

# the pin that drives a scan net: a flop's QN or the last buffer after it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan net [$net getName] has no driving pin"
}

proc clock_net {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc distance {from to} {
  lassign [pin_location $from] x0 y0
  lassign [pin_location $to] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# flops of a chain in shift order, from its scan input port
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set seen [dict create]
  while {$net ne "NULL"} {
    set si [cse_scan_next $net]
    if {$si eq ""} {
      break
    }
    set flop [$si getInst]
    if {[dict exists $seen $flop]} {
      error "scan chain $chain loops at [$flop getName]"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# move a scan input to another net, keeping both nets for the routing step
proc reconnect {si net} {
  global changed_nets moved_inputs
  set old [$si getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $si disconnect
  }
  $si connect $net
  dict set changed_nets [$net getName] 1
  dict set moved_inputs $si 1
}

proc qn_net {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_qn]
    [$flop findITerm QN] connect $net
  }
  return $net
}

set changed_nets [dict create]
set moved_inputs [dict create]

# chains and their clock domains
set chain_count 0
while {[$block findBTerm scan_in\[$chain_count\]] ne "NULL"} {
  incr chain_count
}
set core_chains {}
set flop_domain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [chain_flops $chain]
  if {[llength $flops] < 2} {
    error "scan chain $chain holds [llength $flops] flops"
  }
  dict set chain_order $chain $flops
  set domains {}
  foreach flop $flops {
    set source [clock_source [[$flop findITerm CLK] getNet]]
    dict set flop_domain $flop $source
    if {$source ni $domains} {
      lappend domains $source
    }
  }
  if {[llength $domains] != 1} {
    error "scan chain $chain mixes the clocks $domains"
  }
  if {$domains eq "clk"} {
    lappend core_chains $chain
  }
}

# new flops: scan flops that no chain reaches yet
set unconnected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend unconnected $inst
  }
}
set new_flops $unconnected

# a name pattern, when given, must find the same flops
if {[info exists ::env(ECO_SCAN_FLOPS)] && $::env(ECO_SCAN_FLOPS) ne ""} {
  set named {}
  foreach inst [$block getInsts] {
    foreach pattern [regexp -all -inline {\S+} $::env(ECO_SCAN_FLOPS)] {
      if {[string match $pattern [$inst getName]]} {
        lappend named $inst
        break
      }
    }
  }
  foreach inst $named {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      error "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
  }
  set named_names [lsort [lmap inst $named {$inst getName}]]
  set unconnected_names [lsort [lmap inst $unconnected {$inst getName}]]
  if {$named_names ne $unconnected_names} {
    set only_named {}
    foreach name $named_names {
      if {$name ni $unconnected_names} {
        lappend only_named $name
      }
    }
    set only_open {}
    foreach name $unconnected_names {
      if {$name ni $named_names} {
        lappend only_open $name
      }
    }
    error "ECO_SCAN_FLOPS names [llength $named] flops and [llength $unconnected] have no scan input;\
      named only: $only_named; open only: $only_open"
  }
}
if {![llength $new_flops]} {
  error "no new scan flops: every scan input is connected"
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] is a $master, which no chain can hold"
  }
}
foreach flop $new_flops {
  set source [clock_source [[$flop findITerm CLK] getNet]]
  if {$source ne "clk"} {
    error "new flop [$flop getName] is clocked from '$source', not from clk"
  }
  if {[data_source [[$flop findITerm SE] getNet]] ne {port scan_en}} {
    error "new flop [$flop getName] has SE on [data_source [[$flop findITerm SE] getNet]], not on scan_en"
  }
}
puts "Scan ECO: [llength $new_flops] new flops"

# first stages of synchronizers: their data comes from the other domain or from an asynchronous reset port
set first_stages [dict create]
foreach chain $core_chains {
  foreach flop [dict get $chain_order $chain] {
    lassign [data_source [[$flop findITerm D] getNet]] kind driver
    if {($kind eq "port" && $driver in {rst_n hresetn}) ||
        ($kind eq "inst" && [string match SDFH* [[$driver getMaster] getName]] &&
         [clock_source [[$driver findITerm CLK] getNet]] ne "clk")} {
      dict set first_stages $flop 1
    }
  }
}
puts "Scan ECO: [dict size $first_stages] synchronizer first stages stay where they are"

# A new connection is accepted only up to this length. The chains' own connections have a median near 2.3 um,
# and 6 um is about four flop widths.
set link_limit [expr {round(6.0 * $microns)}]

# insertion point
# The new flops are clocked through their own gate, so a predecessor on an ungated leaf launches earlier than
# they capture and can miss hold in shift mode at the fast corner. A predecessor behind a clock gate is taken
# when one lies within the limit.
set x_values {}
set y_values {}
foreach flop $new_flops {
  lassign [pin_location [$flop findITerm SI]] x y
  lappend x_values $x
  lappend y_values $y
}
set box_x0 [expr {[tcl::mathfunc::min {*}$x_values] - $link_limit}]
set box_x1 [expr {[tcl::mathfunc::max {*}$x_values] + $link_limit}]
set box_y0 [expr {[tcl::mathfunc::min {*}$y_values] - $link_limit}]
set box_y1 [expr {[tcl::mathfunc::max {*}$y_values] + $link_limit}]

# runs through the new flops: a nearest-neighbour tour from each of them, and each tour reversed
set runs {}
foreach start $new_flops {
  set run [list $start]
  set remaining [lsearch -all -inline -exact -not $new_flops $start]
  while {[llength $remaining]} {
    set here [[lindex $run end] findITerm QN]
    set best_index 0
    set best_length {}
    set index 0
    foreach flop $remaining {
      set length [distance $here [$flop findITerm SI]]
      if {$best_length eq "" || $length < $best_length} {
        set best_index $index
        set best_length $length
      }
      incr index
    }
    lappend run [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
  }
  foreach order [list $run [lreverse $run]] {
    set links [lmap from [lrange $order 0 end-1] to [lrange $order 1 end] {
      distance [$from findITerm QN] [$to findITerm SI]
    }]
    lappend runs [list $order [tcl::mathfunc::max 0 {*}$links] [tcl::mathop::+ 0 {*}$links]]
  }
}

# connections near the new flops, with each run
set insertions {}
foreach chain $core_chains {
  set flops [dict get $chain_order $chain]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set p [lindex $flops [expr {$k - 1}]]
    set q [lindex $flops $k]
    set q_input [$q findITerm SI]
    set entry [net_driver [$q_input getNet]]
    lassign [pin_location $entry] x y
    if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} continue
    set gate [[net_driver [[$p findITerm CLK] getNet]] getInst]
    set gated [string match ICG* [[$gate getMaster] getName]]
    foreach entry_run $runs {
      lassign $entry_run run run_longest run_total
      set in_length [distance $entry [[lindex $run 0] findITerm SI]]
      set out_length [distance [[lindex $run end] findITerm QN] $q_input]
      lappend insertions [list [expr {max($in_length, $out_length, $run_longest)}] \
        [expr {$in_length + $out_length + $run_total}] [expr {max($in_length, $out_length)}] $gated $chain $p $q \
        $run $gate $in_length $out_length $run_longest]
    }
  }
}
set insertions [lsort -integer -index 1 $insertions]
set insertions [lsort -integer -index 0 $insertions]
if {![llength $insertions]} {
  error "no scan connection within [expr {$link_limit / $microns}] um of the new flops"
}
set nearest [lindex $insertions 0]
set choice $nearest
foreach insertion $insertions {
  if {[lindex $insertion 3] && [lindex $insertion 2] <= $link_limit} {
    set choice $insertion
    break
  }
}
lassign $choice - - - gated insert_chain p q run gate in_length out_length run_longest
if {$gated} {
  set clocking "behind clock gate [$gate getName]"
} else {
  set clocking "on ungated leaf [[[$p findITerm CLK] getNet] getName]; no gated predecessor within the limit"
}
puts [format "Scan ECO: new flops go into chain %d between %s and %s, %s; links %.2f um in, %.2f um out,\
  up to %.2f um between new flops" $insert_chain [$p getName] [$q getName] $clocking [expr {$in_length / $microns}] \
  [expr {$out_length / $microns}] [expr {$run_longest / $microns}]]
if {$choice ne $nearest} {
  lassign $nearest - - nearest_longest - nearest_chain nearest_p
  puts [format "Scan ECO: the nearest connection, in chain %d after %s with links up to %.2f um, launches from an\
    ungated leaf" $nearest_chain [$nearest_p getName] [expr {$nearest_longest / $microns}]]
}

# stitch the run
set q_input [$q findITerm SI]
set entry_net [$q_input getNet]
reconnect [[lindex $run 0] findITerm SI] $entry_net
for {set k 1} {$k < [llength $run]} {incr k} {
  reconnect [[lindex $run $k] findITerm SI] [qn_net [lindex $run [expr {$k - 1}]]]
}
reconnect $q_input [qn_net [lindex $run end]]
foreach flop $run {
  dict set changed_nets [[qn_net $flop] getName] 1
}
set flops [dict get $chain_order $insert_chain]
set position [lsearch -exact $flops $q]
dict set chain_order $insert_chain [linsert $flops $position {*}$run]
set settled [dict create]
foreach flop $run {
  dict set settled $flop 1
}

# target lengths by the stitching rule: the southern chains take the remainder
set total 0
foreach chain $core_chains {
  incr total [llength [dict get $chain_order $chain]]
}
set core_count [llength $core_chains]
set targets [dict create]
set index 0
foreach chain $core_chains {
  dict set targets $chain [expr {$total / $core_count + ($index < $total % $core_count ? 1 : 0)}]
  incr index
}

# rebalance, boundary by boundary from the north
# Each move takes a flop f (between a and b) from one chain and puts it between p and q of the neighbouring
# chain, so a drives b, p drives f and f drives q; hold buffers stay with the flop that drives them. Moves whose
# new links join flops on one clock leaf come first, as in the release scan order, because a link between
# leaves can miss hold in shift mode.
set bin_size $link_limit
for {set boundary [expr {$core_count - 2}]} {$boundary >= 0} {incr boundary -1} {
  set south [lindex $core_chains $boundary]
  set north [lindex $core_chains [expr {$boundary + 1}]]
  set need 0
  foreach chain [lrange $core_chains 0 $boundary] {
    incr need [expr {[dict get $targets $chain] - [llength [dict get $chain_order $chain]]}]
  }
  if {$need == 0} continue
  if {$need > 0} {
    set giver $north
    set taker $south
  } else {
    set giver $south
    set taker $north
    set need [expr {-$need}]
  }

  # connections of the taking chain by x
  set bins [dict create]
  set flops [dict get $chain_order $taker]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set q [lindex $flops $k]
    set q_input [$q findITerm SI]
    lassign [pin_location $q_input] x y
    dict lappend bins [expr {$x / $bin_size}] [list [lindex $flops [expr {$k - 1}]] $q $q_input \
      [net_driver [$q_input getNet]]]
  }

  # candidate moves within the limit
  set candidates {}
  set flops [dict get $chain_order $giver]
  for {set k 1} {$k < [llength $flops] - 1} {incr k} {
    set f [lindex $flops $k]
    if {[dict exists $first_stages $f] || [dict exists $settled $f]} continue
    set a [lindex $flops [expr {$k - 1}]]
    set b [lindex $flops [expr {$k + 1}]]
    set f_input [$f findITerm SI]
    set b_input [$b findITerm SI]
    set bridge [distance [net_driver [$f_input getNet]] $b_input]
    if {$bridge > $link_limit} continue
    set f_output [net_driver [$b_input getNet]]
    lassign [pin_location $f_input] x y
    set bin [expr {$x / $bin_size}]
    foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
      if {![dict exists $bins $near]} continue
      foreach connection [dict get $bins $near] {
        lassign $connection p q q_input entry
        set into [distance $entry $f_input]
        set out [distance $f_output $q_input]
        set longest [expr {max($bridge, $into, $out)}]
        if {$longest <= $link_limit} {
          set leaves [expr {[clock_net $a] ne [clock_net $b]}]
          incr leaves [expr {[clock_net $p] ne [clock_net $f]}]
          incr leaves [expr {[clock_net $f] ne [clock_net $q]}]
          lappend candidates [list $leaves $longest [expr {$bridge + $into + $out}] $a $f $b $p $q]
        }
      }
    }
  }
  set candidates [lsort -integer -index 2 $candidates]
  set candidates [lsort -integer -index 1 $candidates]
  set candidates [lsort -integer -index 0 $candidates]

  # take the best moves that share no flop
  set used [dict create]
  set moves 0
  set longest_move 0
  set leaf_links 0
  foreach candidate $candidates {
    if {$moves == $need} break
    lassign $candidate leaves longest - a f b p q
    set clash 0
    foreach flop [list $a $f $b $p $q] {
      if {[dict exists $used $flop]} {
        set clash 1
      }
    }
    if {$clash} continue
    foreach flop [list $a $f $b $p $q] {
      dict set used $flop 1
    }

    set f_input [$f findITerm SI]
    set b_input [$b findITerm SI]
    set q_input [$q findITerm SI]
    set f_net [$f_input getNet]
    set b_net [$b_input getNet]
    set q_net [$q_input getNet]
    reconnect $b_input $f_net
    reconnect $f_input $q_net
    reconnect $q_input $b_net

    set flops [dict get $chain_order $giver]
    set position [lsearch -exact $flops $f]
    dict set chain_order $giver [lreplace $flops $position $position]
    set flops [dict get $chain_order $taker]
    set position [lsearch -exact $flops $q]
    dict set chain_order $taker [linsert $flops $position $f]
    dict set settled $f 1
    set longest_move [expr {max($longest_move, $longest)}]
    incr leaf_links $leaves
    incr moves
  }
  if {$moves < $need} {
    error "chains $giver and $taker: $moves of $need moves found within [expr {$link_limit / $microns}] um"
  }
  puts [format "Scan ECO: moved %d flops from chain %d to chain %d, links up to %.2f um, %d of them between\
    clock leaves" $moves $giver $taker [expr {$longest_move / $microns}] $leaf_links]
}

# chains as wired against the plan
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [chain_flops $chain]
  if {$flops ne [dict get $chain_order $chain]} {
    error "scan chain $chain as wired differs from its plan"
  }
  if {$chain ni $core_chains} continue
  if {[llength $flops] != [dict get $targets $chain]} {
    error "scan chain $chain holds [llength $flops] flops, not [dict get $targets $chain]"
  }
  if {[dict exists $first_stages [lindex $flops end]]} {
    error "scan chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts "Scan chain $chain: [llength [dict get $chain_order $chain]] flops"
}

# new connections
set longest -1
set longest_input ""
dict for {si -} $moved_inputs {
  set length [distance [net_driver [$si getNet]] $si]
  if {$length > $longest} {
    set longest $length
    set longest_input $si
  }
}
set driver [net_driver [$longest_input getNet]]
puts [format "Scan ECO: %d new scan connections, the longest %.2f um from %s/%s to %s/SI" [dict size $moved_inputs] \
  [expr {$longest / $microns}] [[$driver getInst] getName] [[$driver getMTerm] getName] \
  [[$longest_input getInst] getName]]

set file [open $::env(ECO_SCAN_NETS) w]
foreach name [dict keys $changed_nets] {
  puts $file $name
}
close $file
puts "Scan ECO: [dict size $changed_nets] changed nets written to $::env(ECO_SCAN_NETS)"
