proc cse_clock_tree_nets {root_name} {
  # nets of the ungated tree below ROOT_NAME: through buffers and inverters only, never through a clock gate
  set block [ord::get_db_block]
  set parent [dict create]
  set driver [dict create]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  dict set parent $root_name {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          continue
        }
        set child [$out getNet]
        if {![dict exists $parent [$child getName]]} {
          dict set parent [$child getName] [$net getName]
          dict set driver [$child getName] $inst
          lappend queue $child
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        set has_register 1
      }
    }
    if {$has_register} {
      lappend leaves [$net getName]
    }
  }
  return [list $parent $driver $leaves]
}

# Hangs each SRAM clock pin taken off by pre_cts.tcl on a buffer of its own beside the pin, so that the pin's load
# stays off the register branches. The buffer hangs on the nearest net of the register tree whose driver's output arrives early enough
# that the SRAM pin, after the buffer and its wire, comes at or before the mean register arrival less margin_ps;
# cse_balance_leaves then pads it to the mean. Needs propagated clocks and parasitics.
proc cse_hang_srams_timed {margin_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign [cse_clock_tree_nets clk] parent driver leaves
  set target [cse_mean [dict values [cse_register_arrivals]]]

  # each net below the root with its driver's place and output arrival
  set candidates {}
  dict for {name buffer} $driver {
    set pin [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $pin] != 1} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    lassign [$buffer getLocation] x y
    lappend candidates [list $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {[$path arrival] * 1e12}]]
  }

  set index 0
  foreach name $::cse_sram_clock_pins {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    set px [ord::dbu_to_microns $px]
    set py [ord::dbu_to_microns $py]

    # a buffer's delay, and the wire's as 0.1 ps a um, the estimate that the choice rests on
    set best {}
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      set predicted [expr {$arrival + 30.0 + 0.1 * $distance}]
      if {$predicted > $target - $margin_ps} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $predicted]
      }
    }
    if {$best eq ""} {
      error "no net of the clk tree early enough for $name"
    }
    lassign $best target_net distance predicted

    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 1.5]
    set pin_x [ord::microns_to_dbu $px]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    $buffer setLocation $x [ord::microns_to_dbu $py]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $target_net]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "sram_clock: %s by %s from %s, %.1f um away, %.1f ps predicted against a mean of %.1f ps" \
      $name [$buffer getName] $target_net $distance $predicted $target]
    incr index
  }
  global_connect
}

# rising clock arrival at the slow corner, in ps, at each register below clk, by instance name
proc cse_register_arrivals {} {
  report_worst_slack -max
  set arrivals [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDFH* $cell] && ![string match DFF* $cell]} {
      continue
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [expr {[$path arrival] * 1e12}]
  }
  return $arrivals
}

proc cse_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# a chain of COUNT buffers in series between the driver of NET and its loads, or only the loads ONLY (a list of
# iterms)
proc cse_insert_chain {net count location prefix {only ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign $location x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$::cse_balance_index
    incr ::cse_balance_index
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    set loads [expr {[llength $only] ? $only : [$net getITerms]}]
    foreach iterm $loads {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    set only ""
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $branch
  }
}

# The tree builder balances its leaves by its own delay model only: gates add their delay to the registers below
# them, and the SRAMs' own buffers hang above the leaves. Every net that clocks registers or an SRAM directly, and
# that arrives early against the mean of all registers of clk, gets buffers in series between its driver and its
# sinks, one for each step_ps. A late net is left as it is.
proc cse_balance_leaves {step_ps threshold_ps} {
  set block [ord::get_db_block]
  set ::cse_balance_index 0
  set arrivals [cse_register_arrivals]
  set target [cse_mean [dict values $arrivals]]
  set srams 0
  foreach pin [get_pins -hierarchical */clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[lsearch -exact $::cse_sram_clock_pins [$inst getName]] < 0} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at the SRAM [$inst getName]"
    }
    dict set arrivals [$inst getName] [expr {[$path arrival] * 1e12}]
    incr srams
  }
  if {$srams != [llength $::cse_sram_clock_pins]} {
    error "found $srams of [llength $::cse_sram_clock_pins] SRAM clock pins"
  }

  set groups [dict create]
  dict for {name arrival} $arrivals {
    set inst [$block findInst $name]
    set iterm [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
    dict lappend groups [[$iterm getNet] getName] $arrival
  }

  puts [format "clock balance: %d registers, mean arrival %.1f ps, %d leaf nets" [dict size $arrivals] $target \
    [dict size $groups]]
  set added 0
  set delayed 0
  dict for {name values} $groups {
    set mean [cse_mean $values]
    set count [expr {int(round(($target - $mean) / $step_ps))}]
    if {$target - $mean < $threshold_ps || $count < 1} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net $name has no driver"
    }

    # a gate's padding goes ahead of its clock pin, so that the delay is given to its enable paths rather than
    # taken from them
    # A tree net that drives registers also drives buffers of the tree below it: only its registers and SRAMs are
    # padded. Padding the whole net (the third pass's tree stage) delayed the leaf buffers below it as well, and
    # their registers came 60 to 80 ps after the mean.
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set pin [$gate findITerm CLK]
      cse_insert_chain [$pin getNet] $count [$gate getLocation] clock_balance [list $pin]
    } else {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $arrivals [[$iterm getInst] getName]]} {
          lappend sinks $iterm
        }
      }
      cse_insert_chain $net $count [$gate getLocation] clock_balance $sinks
    }
    incr added $count
    incr delayed
  }
  global_connect
  puts "clock balance: $added buffers on $delayed early leaf nets"
}
