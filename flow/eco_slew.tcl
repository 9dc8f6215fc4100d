# Slew round of the ECO stage, sourced by flow/eco.tcl (ECO_MODE=slew) in a session of one corner that has read the
# extracted parasitics and the SDC. The driver of each net with a pin over its slew limit moves from where it stands
# toward the centre of that net's loads, by the fraction that gives the lowest worst slew over the pins of its input
# and output nets on the global route; every signal wire is then taken off, the guides are kept (new ones for the
# nets of the moved cells), and the database is written as ECO_ROUTE_DB for the flow's own detailed route step.
#
# Why the whole design is routed again: with the wires of the unchanged nets left in place, the router took up
# every net with a guide (track assignment made as many wires as the flow's first route) on top of the old wires,
# 1,983,603 violations at a third of its first round and 45 GB; with the guides of the unchanged nets cleared, it
# stopped with DRT-1231 (a scan-enable pin of an untouched net without access point) at a fifth of that round, at
# 39 GB. A route of every net from the kept guides is the flow's own detailed route of the same netlist, apart from
# the moved cells. On the layout of d4f1d11 the driver, a BUFx24, stood at the west end of the 80 scan-enable pins
# of its clock gates (14 of them at up to 327.6 ps at FF against 320); moved to their centre, its input net, which
# it lengthens, read 231 ps on the global route against 207 in place, and half way 209 ps, with 90 ps on the
# gates' net against 245.

set block [ord::get_db_block]
set fractions {0.25 0.5 0.75 1.0}

# pins over their slew limit at this corner, read from the violator report; its count must equal the miss count
with_output_to_variable report {report_check_types -max_slew -violators}
set pins {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend pins [get_pins $name]
  }
}
if {[llength $pins] != [sta::max_slew_violation_count]} {
  error "eco slew: [llength $pins] pins read from the slew report, [sta::max_slew_violation_count] misses counted"
}
set drivers [dict create]
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco slew: net [get_full_name $net] of [get_full_name $pin] has no single driver pin"
  }
  dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
}
if {![dict size $drivers]} {
  puts "eco slew: no pin over its slew limit, the database is left as it is and no route is written"
  exit 0
}

# the global route of the routed database, from the guides that it keeps
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {![grt::have_routes]} {
  error "eco slew: $::env(ECO_INPUT) holds no global route guides"
}
set end_args {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend end_args -resistance_aware
}
remove_fillers

# worst slew over the pins of every signal net on a cell, on the global route
proc eco_slew_worst {inst} {
  set worst 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# the cell goes to (x, y), is legalized there with every other cell locked, and the nets on it are routed globally
# again
proc eco_slew_place {inst x y} {
  set block [ord::get_db_block]
  global_route -start_incremental
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  global_route -end_incremental {*}$::end_args
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [$inst getLocation] x0 y0
  set xc [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set yc [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best_fraction 0
  set best [eco_slew_worst $inst]
  puts [format "eco slew: %s at %d %d, worst slew on its nets %.1f ps on the global route" $name $x0 $y0 $best]
  foreach fraction $fractions {
    eco_slew_place $inst [expr {round($x0 + $fraction * ($xc - $x0))}] [expr {round($y0 + $fraction * ($yc - $y0))}]
    set worst [eco_slew_worst $inst]
    puts [format "eco slew: %s at %s, %.2f of the way to the centre of the %d loads of %s: worst %.1f ps" \
      $name [$inst getLocation] $fraction [llength $xs] $net_name $worst]
    if {$worst < $best} {
      set best $worst
      set best_fraction $fraction
    }
  }
  eco_slew_place $inst [expr {round($x0 + $best_fraction * ($xc - $x0))}] \
    [expr {round($y0 + $best_fraction * ($yc - $y0))}]
  puts [format "eco slew: %s placed at %s (%.2f of the way), worst slew on its nets %.1f ps on the global route" \
    $name [$inst getLocation] $best_fraction [eco_slew_worst $inst]]
}
puts "eco slew: slew misses on the global route after the moves: [sta::max_slew_violation_count]"

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco slew: wires of $destroyed signal nets taken off; the detailed route step routes them from their guides"
write_db $::env(ECO_ROUTE_DB)
