# Clock round of the ECO stage (ECO_MODE=clock), sourced by eco.tcl after extraction: threshold swaps of clock cells
# to their SLVT twins, written to ECO_SWAPS and made by eco_apply.tcl. A twin has the footprint and pins of its
# cell, so no wire and no filler changes, and neither does any other cell.
#
# Why: on the routed fourth pass the hold misses at FF (-5.33 ps, 10 endpoints) were all captured by registers on
# four leaves of the ungated tree in the south port area (clkbuf_leaf_195, 174, 171 and 153), launched from
# MAC-buffer registers on gated branches; and the registers over the port budget sat on the same leaves. The first
# of them sits 57 um from its branch driver: 23 ps of wire and 73 ps of slew at its input at FF, and its registers'
# late arrival came 38 ps after the mean clock arrival at FF and 54 ps at SS (runs/fourth_pass.rst). Faster cells at
# those leaves and their branch drivers bring the leaves back towards the mean: the four leaves and their two drivers
# as SLVT moved that late arrival 16.6 ps earlier at SS and 6 ps at FF, left no hold miss at FF and left the worst
# setup slack at SS unchanged (+0.88 ps), in a timing session of that database set up as sign-off's.
#
# Two kinds of candidate, each tried alone and kept only if it does not make things worse:
#  - late leaves: a clock cell driving registers of clock ECO_CLOCK whose latency (midway between early and late) is,
#    at some corner, more than ECO_LATE_PS after the mean latency over all its registers there;
#  - hold leaves, in up to ECO_CLOCK_ROUNDS rounds: the clock cell driving the capture register of each endpoint with
#    hold slack under ECO_HOLD_MARGIN_PS; where that cell is SLVT already, the next cell up the tree.
# A swap is kept when the worst setup slack stays at or above min(0, its value before the round) and the hold
# shortfall (the sum over endpoints of slack under ECO_HOLD_MARGIN_PS) does not grow; for a hold leaf it must also
# shrink. Times are in the SDC's unit (ps).
#
# The session times the mode that SIGNOFF_MODE names (the flow's own mode without it) at the corners that it loads
# (ECO_CORNER in eco.tcl loads one). Sign-off times modes func and shift one corner to a session, and the SDC's
# port budgets count from the register nearest the mean clock arrival at every loaded corner, so the flow's
# two-corner session can time the ports a few ps apart from it: on the sixth pass one scan input missed hold by
# 0.65 ps at FF in mode shift after this round had left every hold endpoint of its session above 1 ps (run record
# "Sixth pass"). make eco therefore runs the round again in sessions of one corner and one mode
# (eco-clock-corners): hold rounds alone (no late leaves, ECO_LATE_PS very large), each later session first trying
# the swaps of the one before under its own rule (ECO_VERIFY_SWAPS), and only the swaps kept by the last are made.

set clock_name $::env(ECO_CLOCK)
set late_ps $::env(ECO_LATE_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set rounds $::env(ECO_CLOCK_ROUNDS)
set db [ord::get_db]

# the SLVT twin of an LVT master with the same footprint, or empty
proc eco_twin {master} {
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $twin]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  return $twin
}

# the instance that drives the net on a pin, or empty at a port
proc eco_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return ""
}

# the first clock cell up the tree from a clock pin that has an SLVT twin, or empty
proc eco_clock_candidate {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set name [eco_driver $pin]
    if {$name eq ""} {
      return ""
    }
    set master [get_property [get_cells $name] ref_name]
    if {[eco_twin $master] ne ""} {
      return $name
    }
    # an SLVT cell already: go up through its clock input, the only input of a buffer or inverter, CLK of a gate
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set inputs [get_pins -quiet $name/CLK]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

proc eco_setup_wns {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# hold endpoints under the margin, and the sum of their shortfall
proc eco_hold_short {margin} {
  set short 0.0
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set slack [get_property $path slack]
    set short [expr {$short + ($margin - $slack)}]
    lappend ends [get_property $path endpoint]
  }
  return [list $short $ends]
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? "mode $::env(SIGNOFF_MODE)" : "the flow's mode"}]
puts "eco clock: timing in $mode"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "eco clock: port budgets of [lindex [split $key ,] 0] count from [join [lrange [split $key ,] 1 end] ,]"
}
set ::eco_swaps [dict create]
set ::eco_setup_floor [expr {min(0.0, [eco_setup_wns])}]
set ::eco_hold_margin $hold_margin
lassign [eco_hold_short $hold_margin] ::eco_hold_short hold_ends
puts [format "eco clock: before, setup %.2f ps, %d hold endpoints under %.1f ps, shortfall %.2f ps" \
  [eco_setup_wns] [llength $hold_ends] $hold_margin $::eco_hold_short]

# try one swap; keep it or undo it
proc eco_try {name kind} {
  global eco_swaps eco_setup_floor eco_hold_margin eco_hold_short
  set old [get_property [get_cells $name] ref_name]
  set new [eco_twin $old]
  replace_cell [get_cells $name] $new
  set setup [eco_setup_wns]
  lassign [eco_hold_short $eco_hold_margin] short ends
  set keep [expr {$setup >= $eco_setup_floor && $short <= $eco_hold_short + 1e-6}]
  if {$kind eq "hold" && $short >= $eco_hold_short - 1e-6} {
    set keep 0
  }
  if {$keep} {
    dict set eco_swaps $name [list $old $new]
    puts [format "eco clock: %s %s -> %s kept (%s): setup %.2f ps, hold shortfall %.2f -> %.2f ps, %d endpoints" \
      $name $old $new $kind $setup $eco_hold_short $short [llength $ends]]
    set eco_hold_short $short
  } else {
    replace_cell [get_cells $name] $old
    puts [format "eco clock: %s %s -> %s undone (%s): setup %.2f ps, hold shortfall %.2f -> %.2f ps" \
      $name $old $new $kind $setup $eco_hold_short $short]
  }
  return $keep
}

# swaps found in another mode's session, each tried under this mode's rule (the file's lines: cell, old, new)
if {[info exists ::env(ECO_VERIFY_SWAPS)] && $::env(ECO_VERIFY_SWAPS) ne ""} {
  if {![file exists $::env(ECO_VERIFY_SWAPS)]} {
    error "eco clock: no $::env(ECO_VERIFY_SWAPS)"
  }
  set file [open $::env(ECO_VERIFY_SWAPS)]
  set proposed [split [string trim [read $file]] "\n"]
  close $file
  puts "eco clock: [llength $proposed] swaps of $::env(ECO_VERIFY_SWAPS) to try in this mode"
  foreach line $proposed {
    lassign $line name old new
    set master [get_property [get_cells $name] ref_name]
    if {$master ne $old || [eco_twin $old] ne $new} {
      error "eco clock: $name is $master, not $old with twin $new"
    }
    eco_try $name verify
  }
}

# late leaves: the latency of each register of the clock, midway between early and late, against the mean at each
# corner, as the port budgets count it (::clock_arrival::measure, from the SDC's helper)
lassign [::clock_arrival::measure $clock_name] measured pins means
if {![dict size $means]} {
  error "eco clock: no register latency of clock $clock_name"
}
set late [dict create]
dict for {pin corners} $pins {
  set offset -1e9
  dict for {corner time} $corners {
    set offset [expr {max($offset, ($time - [dict get $means $corner]) * 1e12)}]
  }
  if {$offset > $late_ps} {
    set candidate [eco_clock_candidate $pin]
    if {$candidate ne ""} {
      dict set late $candidate 1
    }
  }
}
dict for {corner mean} $means {
  puts [format "eco clock: mean latency of %s at %s %.2f ps over %d registers" $clock_name $corner [expr {$mean * 1e12}] \
    [dict size $pins]]
}
puts [format "eco clock: %d clock cells drive registers more than %.1f ps after the mean" [dict size $late] $late_ps]
foreach name [lsort [dict keys $late]] {
  eco_try $name late
}

# hold leaves at the fast corner
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [eco_hold_short $hold_margin] short ends
  set candidates [dict create]
  foreach end $ends {
    set inst [get_cells -of_objects $end]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        set candidate [eco_clock_candidate $pin]
        if {$candidate ne ""} {
          dict set candidates $candidate 1
        }
      }
    }
  }
  puts "eco clock: round $round, [llength $ends] hold endpoints, [dict size $candidates] clock cells to try"
  if {[dict size $candidates] == 0} {
    break
  }
  set kept 0
  foreach name [lsort [dict keys $candidates]] {
    incr kept [eco_try $name hold]
  }
  if {$kept == 0} {
    break
  }
}

set file [open $::env(ECO_SWAPS) w]
dict for {name pair} $::eco_swaps {
  puts $file [list $name {*}$pair]
}
close $file
lassign [eco_hold_short $hold_margin] short ends
puts [format "eco clock: %d clock swaps written to %s; setup %.2f ps, %d hold endpoints under %.1f ps" \
  [dict size $::eco_swaps] $::env(ECO_SWAPS) [eco_setup_wns] [llength $ends] $hold_margin]
eco_report "after the clock swaps, extracted parasitics"
