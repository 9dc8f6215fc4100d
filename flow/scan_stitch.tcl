# The last chain takes the fabric-clock flops, so no chain changes clock domain and none needs a lockup latch.
# SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set core_chains [expr {$chains - 1}]

# the clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the instance or port that drives a net, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops and their clock domains
dict set domain_flops clk {}
dict set domain_flops hclk {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni {clk hclk}} {
    error "[$inst getName] is clocked from '$source', not from clk or hclk"
  }
  dict set flop_domain $inst $source
  dict lappend domain_flops $source $inst
}

# first stages of synchronizers: their data comes from the other domain or from an asynchronous reset port
set first_stages {}
dict for {inst source} $flop_domain {
  lassign [data_source [[$inst findITerm D] getNet]] kind driver
  if {($kind eq "port" && $driver in {rst_n hresetn}) ||
      ($kind eq "inst" && [dict exists $flop_domain $driver] && [dict get $flop_domain $driver] ne $source)} {
    dict set first_stages $inst 1
  }
}

# order a band: east along its lower half, back west along its upper half, so both ends lie at the west edge
proc serpentine {insts} {
  set placed [lmap inst $insts {list $inst {*}[center $inst]}]
  set by_y [lsort -integer -index 2 $placed]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# core-clock bands by flop count, south to north
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domain_flops clk] {list $inst [lindex [center $inst] 1]}]]
set count [llength $core_flops]
set orders {}
set start 0
for {set i 0} {$i < $core_chains} {incr i} {
  set size [expr {$count / $core_chains + ($i < $count % $core_chains ? 1 : 0)}]
  lappend orders [serpentine [lmap entry [lrange $core_flops $start [expr {$start + $size - 1}]] {lindex $entry 0}]]
  incr start $size
}
if {![llength [dict get $domain_flops hclk]]} {
  error "no fabric-clock flops for the last chain"
}
lappend orders [serpentine [dict get $domain_flops hclk]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a buffer beside a scan port, at the port's pin
proc port_buffer {name port input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  $buffer setLocation [[$block getCoreArea] xMin] [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# a net that only tie cells drive and nothing loads
proc tied_only {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# remove what holds a scan port today: the tie cell that keeps scan_out low, and the port buffers that the
# flow added before the chains existed
proc clear_port_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set far [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]] getNet]
      odb::dbInst_destroy $inst
      if {$far ne "NULL" && [tied_only $far]} {
        foreach tie [$far getITerms] {
          odb::dbInst_destroy [$tie getInst]
        }
        odb::dbNet_destroy $far
      }
    } else {
      error "scan port net [$net getName] is connected to [$inst getName]"
    }
  }
}

set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set order [lindex $orders $i]

  # a chain never ends on a synchronizer's first stage: move the last other flop to the end
  if {[dict exists $first_stages [lindex $order end]]} {
    for {set j [expr {[llength $order] - 2}]} {$j >= 0} {incr j -1} {
      if {![dict exists $first_stages [lindex $order $j]]} break
    }
    if {$j < 0} {
      error "chain $i holds only synchronizer first stages"
    }
    set moved [lindex $order $j]
    set order [concat [lreplace $order $j $j] [list $moved]]
  }

  set in_net [port_net scan_in\[$i\]]
  set out_net [port_net scan_out\[$i\]]
  clear_port_net $in_net
  clear_port_net $out_net

  # scan_in, buffer, SI of the first flop, QN to SI along the chain, QN of the last flop, buffer, scan_out
  set previous [odb::dbNet_create $block scan_in_$i]
  port_buffer scan_in_buffer_$i scan_in\[$i\] $in_net $previous
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_qn]
      [$flop findITerm QN] connect $previous
    }
  }
  port_buffer scan_out_buffer_$i scan_out\[$i\] $previous $out_net
  lappend lengths [llength $order]
}
puts "Scan chains: $lengths flops"

# supplies of the cells added here
global_connect
