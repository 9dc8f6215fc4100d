# Hangs each SRAM clock pin taken off by pre_cts.tcl on the register tree of clk: on the net SRAM_CLOCK_LEVELS_UP
# levels above the ungated leaf buffer nearest to the pin. A net above the leaves clocks the SRAM earlier than its
# registers, which gives hold room at its inputs (50 ps hold in the macro's view) and setup room on its outputs.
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

proc cse_hang_srams {levels_up} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign [cse_clock_tree_nets clk] parent driver leaves
  if {![llength $leaves]} {
    error "no register leaf on the clk tree"
  }
  set index 0
  foreach name $::cse_sram_clock_pins {
    set inst [$block findInst $name]
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      if {![dict exists $driver $leaf]} {
        continue
      }
      lassign [[dict get $driver $leaf] getLocation] bx by
      set distance [expr {abs($bx - $px) + abs($by - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no buffered leaf of clk for $name"
    }
    set target $best
    for {set i 0} {$i < $levels_up} {incr i} {
      set up [dict get $parent $target]
      if {$up eq ""} {
        break
      }
      set target $up
    }

    # a buffer of its own beside the pin, so that the SRAM's pin and wire load no register branch
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 1.5]
    if {$px - [$box xMin] < [$box xMax] - $px} {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $target]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "sram_clock: %s by %s from %s (leaf %s, %.1f um from its buffer)" $name [$buffer getName] $target \
      $best [ord::dbu_to_microns $best_distance]]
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

# registers below a clock gate, through the buffers of its branch
proc cse_gate_registers {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# a chain of COUNT buffers in series between the driver of NET and its loads
proc cse_insert_chain {net count location prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  lassign $location x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_$::cse_balance_index
    incr ::cse_balance_index
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $branch
  }
}

# The tree builder balances the clock-gate branches against the free register tree only coarsely (branch means
# from 340 to 540 ps at the slow corner). Each branch that arrives early against the mean of all registers gets
# buffers in series at its root, the gate's output or the free tree's root buffer.
proc cse_balance_branches {step_ps threshold_ps} {
  set block [ord::get_db_block]
  set ::cse_balance_index 0
  set arrivals [cse_register_arrivals]
  set target [cse_mean [dict values $arrivals]]

  set branches {}
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set registers [cse_gate_registers $inst]
      lappend branches [list [$inst getName] [[$inst findITerm GCLK] getNet] [$inst getLocation] $registers]
      foreach name $registers {
        dict set gated $name 1
      }
    }
  }
  set root [$block findInst clkbuf_regs_0_clk]
  if {$root ne "NULL"} {
    set free {}
    foreach name [dict keys $arrivals] {
      if {![dict exists $gated $name]} {
        lappend free $name
      }
    }
    lappend branches [list free [[$root findITerm A] getNet] [$root getLocation] $free]
  }

  puts [format "clock balance: %d registers, mean arrival %.1f ps" [dict size $arrivals] $target]
  set added 0
  foreach branch $branches {
    lassign $branch name net location registers
    set values {}
    foreach register $registers {
      if {[dict exists $arrivals $register]} {
        lappend values [dict get $arrivals $register]
      }
    }
    if {![llength $values] || $net eq "NULL"} {
      continue
    }
    set mean [cse_mean $values]
    set count [expr {int(round(($target - $mean) / $step_ps))}]
    if {$target - $mean < $threshold_ps || $count < 1} {
      continue
    }
    cse_insert_chain $net $count $location clock_balance
    incr added $count
    puts [format "clock balance: %s, %d registers at %.1f ps, %d buffers" $name [llength $values] $mean $count]
  }
  global_connect
  puts "clock balance: $added buffers ahead of early branches"
}
