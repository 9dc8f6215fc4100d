# Orders each scan chain by clock leaf once the tree is built. The chains are stitched by location after global
# placement, before the clock gates are split and the leaves exist, so neighbours in a chain often sit on leaves
# whose arrivals differ, and the scan input then misses hold (two thirds of the hold misses after the tree). Each
# chain keeps its flops and its ends; its flops are taken leaf by leaf, the leaves in a nearest-neighbour tour
# from the chain's first flop, and QN is wired straight to the next flop's SI.

# the scan input pin that a net reaches through buffers only
proc cse_scan_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc cse_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# nearest-neighbour tour through ITEMS (pairs of a name and an instance) from START
proc cse_tour {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $items {
      set distance [cse_distance $here [lindex $item 1]]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc cse_order_chains {chains} {
  set block [ord::get_db_block]
  set rewired 0
  for {set i 0} {$i < $chains} {incr i} {
    # the chain as stitched, from its input buffer to its output buffer
    set net [$block findNet scan_in_$i]
    if {$net eq "NULL"} {
      error "no net scan_in_$i"
    }
    set flops {}
    while {1} {
      set si [cse_scan_next $net]
      if {$si eq ""} {
        break
      }
      set flop [$si getInst]
      if {[lsearch -exact $flops $flop] >= 0} {
        error "scan chain $i loops at [$flop getName]"
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set output [$block findInst scan_out_buffer_$i]
    if {$output eq "NULL" || [llength $flops] < 2} {
      error "scan chain $i: [llength $flops] flops, output buffer [expr {$output eq "NULL" ? "missing" : "found"}]"
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # leaves, each with its flops and a representative for the tour; the last flop keeps its place
    set leaves [dict create]
    foreach flop [lrange $flops 0 end-1] {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set items {}
    dict for {leaf members} $leaves {
      lappend items [list $leaf [lindex $members 0]]
    }
    set order {}
    set here $first
    foreach leaf [cse_tour $items $first] {
      set members [lmap flop [dict get $leaves $leaf] {list $flop $flop}]
      set sorted [cse_tour $members $here]
      lappend order {*}$sorted
      set here [lindex $sorted end]
    }
    lappend order $last

    # rewire SI along the new order; the chain's input and output nets stay
    set previous [$block findNet scan_in_$i]
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr rewired
      }
      set previous [[$flop findITerm QN] getNet]
    }
    set a [$output findITerm A]
    if {[$a getNet] ne $previous} {
      $a disconnect
      $a connect $previous
    }
  }

  # buffers left without loads by the rewiring, and the buffers that fed only them
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set found 1
      }
    }
  }
  puts "scan order: $rewired scan inputs rewired by clock leaf, $removed unloaded buffers removed"
}
