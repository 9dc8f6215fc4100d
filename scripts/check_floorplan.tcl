# Holds a placed database and the flow's settings to the floorplan and scan targets: outline, utilization,
# macro keep-outs and orientation, pin sides, scan chains and routing layers. Every failed rule is listed.
set design $::env(DESIGN_ODB)
set project $::env(PROJECT_DIR)
foreach file [list $design $project/flow/config.mk] {
  if {![file exists $file]} {
    error "no $file"
  }
}
read_db $design
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# flow settings, as the configuration gives them
set settings {}
set config [open $project/flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS} {
  if {![dict exists $settings $name]} {
    fail "flow/config.mk sets no $name"
  }
}

# outline: a 4:1 rectangle, long edges north and south
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
if {abs($aspect - 4.0) > 0.04} {
  fail [format "the die is %.3f:1, not 4:1 with its long edges north and south" $aspect]
}

# utilization of the placed design, cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 44.0 || $utilization > 62.0} {
  fail [format "placed utilization %.1f%% lies outside 44%% to 62%%" $utilization]
}

# macros: inside the core, upright, no overlap, a keep-out around each, and their pin edge facing a channel
set halo [expr {min([dict get $settings MACRO_ROWS_HALO_X], [dict get $settings MACRO_ROWS_HALO_Y])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] SRAM macros, not nine"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name stands in [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name leaves the core"
  }
  # the pins lie on the west edge in R0 and on the east edge in MY
  set pin_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set facing [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
    set vertical_overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    set gap [expr {$facing < 0 ? $pin_x - [$other_box xMax] : [$other_box xMin] - $pin_x}]
    if {$vertical_overlap > 0 && $gap >= 0 && [um $gap] < 10.0} {
      fail [format "%s faces %s across %.1f um, under the 10 um pin channel" $name [$other getName] [um $gap]]
    }
  }
}
# keep-outs: no row inside a macro's halo, and no legal cell there; cells after global placement are not yet on
# their rows and are left to the legalizer
set keep_out [ord::microns_to_dbu [expr {$halo - 0.01}]]
proc near_macro {box macros keep_out} {
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $keep_out && [$macro_box xMin] - $keep_out < [$box xMax] &&
        [$box yMin] < [$macro_box yMax] + $keep_out && [$macro_box yMin] - $keep_out < [$box yMax]} {
      return [$macro getName]
    }
  }
  return ""
}
set row_origins {}
set crowded 0
foreach row [$block getRows] {
  set macro [near_macro [$row getBBox] $macros $keep_out]
  if {$macro ne "" && [incr crowded] <= 5} {
    fail "row [$row getName] reaches into the $halo um keep-out of $macro"
  }
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set site [ord::microns_to_dbu 0.054]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [$core xMin]) % $site} continue
  set macro [near_macro [$inst getBBox] $macros $keep_out]
  if {$macro ne "" && [incr crowded] <= 5} {
    fail "[$inst getName] lies within the $halo um keep-out of $macro"
  }
}

# pins: north and south buses on M5, the rest on the west edge on M4
proc pin_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M9"} {
      fail "supply $name has pins on [lsort -unique $layers], not only on M9"
    }
    continue
  }
  set place [pin_of $name]
  if {![llength $place]} {
    fail "$name has no pin"
    continue
  }
  lassign $place layer x y
  switch -glob $name {
    l2_* - clk {set side north; set want M5}
    fb_* {set side south; set want M5}
    default {set side west; set want M4}
  }
  set at [expr {$y >= [$die yMax] - 200 ? "north" : ($y <= [$die yMin] + 200 ? "south" : ($x <= [$die xMin] + 200 ? "west" : "east"))}]
  if {$at ne $side || $layer ne $want} {
    fail "$name is on the $at edge on $layer, not on the $side edge on $want"
  }
}
set clock_x [lindex [pin_of clk] 1]
if {$clock_x ne "" && abs([um $clock_x] - $die_width / 2) > 5.0} {
  fail [format "clk stands %.1f um from the middle of the north edge" [expr {[um $clock_x] - $die_width / 2}]]
}
foreach {north south} {l2_rr_data fb_rd_data l2_sw_data fb_wr_data} {
  for {set i 0} {$i < 128} {incr i} {
    set upper [lindex [pin_of $north\[$i\]] 1]
    set lower [lindex [pin_of $south\[$i\]] 1]
    if {$upper eq "" || $lower eq "" || $upper != $lower} {
      fail "$north\[$i\] does not stand directly over $south\[$i\]"
      break
    }
  }
}

# scan chains: scan_in[i] to scan_out[i] through SI and QN, through buffers and inverters that repair added
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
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

# the scan inputs and scan_out ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "[$inst getName] is a $master, outside the scan chains"
  }
  if {[string match SDFH* $master]} {
    incr flop_count
    dict set flop_domain $inst [clock_source [[$inst findITerm CLK] getNet]]
  }
}
set chains [dict get $settings SCAN_CHAINS]
set on_chain {}
set core_lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set bterm [$block findBTerm scan_in\[$i\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no scan_in\[$i\]"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set domains {}
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $i branches or breaks after [expr {$last eq "" ? "scan_in\[$i\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$i\]"} {
        fail "chain $i ends at $target"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      fail "[$target getName] stands on two chains"
      break
    }
    dict set on_chain $target $i
    dict set domains [dict get $flop_domain $target] 1
    incr length
    set last $target
    set loads [scan_loads [[$target findITerm QN] getNet]]
  }
  if {[dict size $domains] > 1} {
    fail "chain $i mixes the clock domains [dict keys $domains]"
  }
  if {[dict keys $domains] eq "clk"} {
    lappend core_lengths $length
  }

  # no chain ends on a synchronizer's first stage: data from the other domain or from a reset port
  if {$last ne ""} {
    lassign [data_source [[$last findITerm D] getNet]] kind source
    if {($kind eq "port" && $source in {rst_n hresetn}) ||
        ($kind eq "inst" && [dict exists $flop_domain $source] && [dict get $flop_domain $source] ne [dict get $flop_domain $last])} {
      fail "chain $i ends on [$last getName], the first stage of a synchronizer"
    }
  }
  puts "chain $i: $length flops on [dict keys $domains]"
}
if {[dict size $on_chain] != $flop_count} {
  fail "[expr {$flop_count - [dict size $on_chain]}] of $flop_count scan flops are on no chain"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core-clock chains hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, more than one apart"
}

# routing layers: M1 to M7 for signals, M8 and M9 for the grid
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  fail "signal layers are [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not M2 to M7"
}
# each routed net's wire, decoded path by path; the layer after every path, junction and via
set decoder [odb::dbWireDecoder]
set layer_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op ni $layer_ops} continue
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      fail "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
puts "routing layers: $routed_nets routed nets decoded"

if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "PASS: outline, utilization, macros, pins, [expr {[llength $core_lengths] + 1}] scan chains and routing layers"
