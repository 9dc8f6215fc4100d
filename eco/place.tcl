# Places the patch's cells in free sites near their fan-in. Fillers are taken out only around each cell's target,
# every start cell is locked while the new cells are legalized, and each removed filler that the new cells leave
# clear goes back under its own name, so that only the fillers under a new cell are removed. The counter's clock
# gate joins the ungated tree above its nearest leaf's buffers, and the scan enable pins join the nearest existing
# ones. The gaps left beside the new cells are filled after routing (eco/fill.tcl).
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set records $::env(ECO_RECORDS)
set dbu [$block getDbUnitsPerMicron]

set new_insts {}
set input [open $records/new_cells.txt]
while {[gets $input line] >= 0} {
  set inst [$block findInst [lindex [split $line "\t"] 0]]
  if {$inst eq "NULL"} {
    error "place: no new cell [lindex [split $line "\t"] 0]"
  }
  lappend new_insts $inst
}
close $input
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}

proc cse_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# targets: the mean of the placed cells on each new cell's nets, then of the new neighbours too
set target [dict create]
foreach round {0 1 2 3 4 5 6 7} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $new_set [$neighbour getName]]} {
          if {[dict exists $target [$neighbour getName]]} {
            lassign [dict get $target [$neighbour getName]] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [cse_center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $target [$inst getName]]} {
    error "place: [$inst getName] has no placed neighbour"
  }
}

# the clock gate goes to the mean of its registers
set gates {}
foreach inst $new_insts {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [dict get $target [[$load getInst] getName]] x y
      lappend xs $x
      lappend ys $y
    }
    dict set target [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}

# the nearest leaf of the ungated register tree: a clock net from a tree buffer that reaches flops only
proc cse_tree_leaf {x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e18
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } else {
        set flops_only 0
      }
    }
    if {$driver eq "" || !$flops_only || $sinks == 0 || ![string match CLKBUF* [[$driver getMaster] getName]] &&
        ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [cse_center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# the scan enable net of the nearest existing cell with the given master pattern
proc cse_nearest_pin_net {x y pattern pin} {
  set block [ord::get_db_block]
  set best "NULL"
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [cse_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  return $best
}

set place_nets {}
foreach gate $gates {
  lassign [dict get $target [$gate getName]] x y
  lassign [cse_tree_leaf $x $y] leaf distance
  if {$leaf eq ""} {
    error "place: no leaf of the ungated tree found"
  }
  # The gate takes the branching net above the leaf's own buffers, whose delay its own stands in for: hung on the
  # leaf itself, the counter was clocked 33 ps after the leaf's registers at the fast corner, and the scan link into
  # it missed hold in shift mode by 16.4 ps (finding E2).
  set source $leaf
  set skipped {}
  while 1 {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set above [[$driver findITerm A] getNet]
    set above_driver ""
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set above_driver [$iterm getInst]
      }
    }
    if {$above_driver eq "" || ![string match BUF* [[$above_driver getMaster] getName]]} {
      error "place: the leaf buffer [$driver getName] is not driven by a tree buffer"
    }
    lappend skipped [$driver getName]
    set source $above
    if {[llength [$above getITerms]] != 2} break
  }
  [$gate findITerm CLK] connect $source
  # the release's gates are all ICGx2: an ICGx1 on the counter's 16 registers gave them 86.3 ps of clock-pin slew
  # at TT against the limit of 60
  set master [$gate getMaster]
  if {[regsub {^ICGx1_} [$master getName] ICGx2_ stronger]} {
    $gate swapMaster [$db findMaster $stronger]
    puts "place: clock gate [$gate getName] takes $stronger"
  }
  set enable [cse_nearest_pin_net $x $y ICG* SE]
  [$gate findITerm SE] connect $enable
  lappend place_nets [$source getName] [$enable getName]
  puts "place: clock gate [$gate getName] on net [$source getName] above leaf [$leaf getName] (its buffers\
    [join $skipped {, }]), leaf driver [format %.1f [expr {$distance / double($dbu)}]] um away; SE on [$enable getName]"
}
foreach inst $new_insts {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [dict get $target [$inst getName]] x y
  set enable [cse_nearest_pin_net $x $y SDFH* SE]
  [$inst findITerm SE] connect $enable
  lappend place_nets [$enable getName]
}

# a new register with the enable of an existing clock gate takes the nearest copy of that gate
set input [open $records/shared_clocks.txt]
while {[gets $input line] >= 0} {
  set fields [split $line "\t"]
  set inst [$block findInst [lindex $fields 0]]
  lassign [dict get $target [$inst getName]] x y
  set best ""
  set best_distance 1e18
  foreach name [lrange $fields 1 end] {
    set gate [$block findInst $name]
    lassign [cse_center $gate] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$best findITerm GCLK] getNet]
  lappend place_nets [[[$best findITerm GCLK] getNet] getName]
  puts "place: [$inst getName] clocked by [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
close $input

# New loads of a register output take the nearest copy of it: the flow buffered each register's fan-out, and a
# new cell on the register's own net loaded it past its slew (a select flop's QN at 523 ps on the first cut).
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
    set copies [list [list $net $driver]]
    for {set i 0} {$i < [llength $copies]} {incr i} {
      foreach other [[lindex $copies $i 0] getITerms] {
        set buffer [$other getInst]
        if {[$other isInputSignal] && [string match BUF* [[$buffer getMaster] getName]] &&
            ![dict exists $new_set [$buffer getName]]} {
          lappend copies [list [[$buffer findITerm Y] getNet] $buffer]
        }
      }
    }
    set best $net
    set best_distance 1e18
    foreach copy $copies {
      lassign $copy copy_net copy_driver
      lassign [cse_center $copy_driver] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $copy_net
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend place_nets [$net getName] [$best getName]
    }
  }
}

# Where several new cells load one net of the release, a new buffer takes them, so that the driver sees one
# pin: an address flop already near its slew limit failed release 1.0 paths with nine new loads on it.
set tap 0
set tapped [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [string match ${::env(ECO_PREFIX)}* [$net getName]]} continue
    dict lappend tapped [$net getName] $iterm
  }
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
dict for {name iterms} $tapped {
  if {[llength $iterms] < 2} continue
  # a rectification point's release net feeds its gate directly, which sits on the timing path
  if {[lsearch -glob [lmap iterm $iterms {[$iterm getInst] getName}] ${::env(ECO_PREFIX)}rectify_*] >= 0} continue
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block $buffer_master ${::env(ECO_PREFIX)}tap_$tap]
  $buffer setSourceType DIST
  set output [odb::dbNet_create $block ${::env(ECO_PREFIX)}tap_net_$tap]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set xs {}
  set ys {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
    lassign [dict get $target [[$iterm getInst] getName]] x y
    lappend xs $x
    lappend ys $y
  }
  dict set target [$buffer getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend new_insts $buffer
  dict set new_set [$buffer getName] 1
  lappend place_nets $name [$output getName]
  incr tap
}
puts "place: $tap buffers take the new loads of nets of the release"
set out [open $records/new_cells.txt w]
foreach inst $new_insts {
  puts $out [join [list [$inst getName] [[$inst getMaster] getName]] "\t"]
}
close $out

# new cells sized for setup on the estimated wires at their targets; every start cell keeps its size
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
estimate_parasitics -placement
puts "place: before sizing, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
set_dont_touch [get_cells *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
set sizes [dict create]
foreach inst $new_insts {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_last_gasp -max_passes 20
unset_dont_touch [get_cells *]
set resized 0
foreach inst $new_insts {
  if {[dict get $sizes [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "place: $resized new cells sized up, worst slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

set out [open $records/place_nets.txt w]
puts $out [join [lsort -unique $place_nets] "\n"]
close $out

# fillers out, nearest first, until four times each new cell's width is free around its target
proc cse_is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set bucket [expr {5 * $dbu}]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[cse_is_filler $inst]} {
    lassign [cse_center $inst] fx fy
    dict lappend buckets "[expr {$fx / $bucket}] [expr {$fy / $bucket}]" [list $inst $fx $fy]
  }
}
set removed [dict create]
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  set need [expr {4 * [[$inst getMaster] getWidth]}]
  set column [expr {int($x) / $bucket}]
  set row [expr {int($y) / $bucket}]
  set freed 0
  for {set ring 0} {$ring < 40 && $freed < $need} {incr ring} {
    set near {}
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i $j"]} continue
        foreach entry [dict get $buckets "$i $j"] {
          lassign $entry filler fx fy
          lappend near [list $filler [expr {abs($fx - $x) + abs($fy - $y)}]]
        }
      }
    }
    foreach entry [lsort -real -index 1 $near] {
      if {$freed >= $need} break
      set filler [lindex $entry 0]
      set name [$filler getName]
      if {[dict exists $removed $name]} continue
      dict set removed $name [list [[$filler getMaster] getName] [$filler getLocation] [$filler getOrient]]
      incr freed [[$filler getMaster] getWidth]
    }
  }
  if {$freed < $need} {
    error "place: no free space within 200 um of [$inst getName]"
  }
  if {$ring > 2} {
    puts "place: [$inst getName] finds free sites [expr {($ring - 1) * 5}] um or more from its target"
  }
}
dict for {name entry} $removed {
  odb::dbInst_destroy [$block findInst $name]
}
puts "place: [dict size $removed] fillers taken out"

# new cells legalized around locked start cells
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} {
    lassign [dict get $target [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  } else {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {30 6}
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach inst $new_insts {
  lassign [dict get $target [$inst getName]] x y
  lassign [cse_center $inst] cx cy
  puts "place: [$inst getName] [[$inst getMaster] getName] at [format "%.2f %.2f" [expr {$cx / double($dbu)}]\
    [expr {$cy / double($dbu)}]], [format %.2f [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]] um from its target"
}

# fillers that the new cells left clear go back under their own names
proc cse_overlaps {box others} {
  foreach other $others {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] &&
        [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set new_boxes [lmap inst $new_insts {$inst getBBox}]
set restored 0
set out [open $records/fillers_removed.txt w]
dict for {name entry} $removed {
  lassign $entry master_name location orient
  set filler [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $filler setOrient $orient
  $filler setLocation {*}$location
  $filler setPlacementStatus PLACED
  if {[cse_overlaps [$filler getBBox] $new_boxes]} {
    odb::dbInst_destroy $filler
    puts $out [join [list $name $master_name {*}$location] "\t"]
  } else {
    incr restored
  }
}
close $out
puts "place: [expr {[dict size $removed] - $restored}] fillers removed under new cells, $restored put back"

global_connect
write_db $::env(ECO_OUTPUT_ODB)
