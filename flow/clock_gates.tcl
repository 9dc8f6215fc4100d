# Splits each clock gate whose registers spread beyond one leaf cluster. Synthesis gives one gate to each enable,
# so a gate can clock hundreds of registers over the whole strip (the north port registers hang on one), and the
# tree builder then grows a deep subtree below it that arrives late and has long leaf wires. Each group of at most
# max_sinks registers within max_diameter um (half perimeter) gets a gate of its own at its centre, on the same
# clock, enable and test enable, so that the gates become leaves of one balanced tree. Every gate takes the
# stronger cell given, since it drives its registers with no buffer below it.
proc cse_sink_groups {sinks max_sinks max_diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_diameter} {
    return [list $sinks]
  }

  # halves across the longer side, at the median
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [cse_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_diameter] \
    [cse_sink_groups [lrange $sorted $half end] $max_sinks $max_diameter]]
}

# Only gates on the given clock are split. The hclk gates sit with their registers in a corner of a few um, and split
# into eleven gates they made the tree builder's sink clustering of that net fail an assertion
# (SinkClustering::findBestMatching), while ten had passed.
proc cse_split_gates {max_sinks max_diameter cell clock} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no clock gate cell $cell"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set before [llength $gates]
  set added 0
  set index 0
  foreach gate $gates {
    $gate swapMaster $master
    set input [[$gate findITerm CLK] getNet]
    if {$input eq "NULL" || [$input getName] ne $clock} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      error "clock gate [$gate getName] drives nothing"
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    if {![llength $sinks]} {
      continue
    }
    set groups [cse_sink_groups $sinks $max_sinks $max_diameter]

    # the first group keeps the original gate, moved to its centre
    set first 1
    foreach group $groups {
      set x [cse_mean [lmap sink $group {lindex $sink 1}]]
      set y [cse_mean [lmap sink $group {lindex $sink 2}]]
      if {$first} {
        set target $gate
        set first 0
      } else {
        set target [odb::dbInst_create $block $master clock_gate_split_$index]
        set net [odb::dbNet_create $block clock_gate_split_${index}_gclk]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$target findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr index
        incr added
      }
      $target setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $target setPlacementStatus PLACED
    }
  }
  global_connect
  puts "clock gates: $before split into [expr {$before + $added}] (on $clock, at most $max_sinks registers within $max_diameter um)"
}

# the output nets of the clock gates on the given clock
proc cse_gated_nets {clock} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$input ne "NULL" && [$input getName] eq $clock && $output ne "NULL"} {
      lappend nets [$output getName]
    }
  }
  if {![llength $nets]} {
    error "no clock gate on $clock"
  }
  return $nets
}
