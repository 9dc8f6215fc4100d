# Takes off the wires of the nets to route (ECO_NET_FILES, and in the first round the nets with a wire on M1 or M2
# over a new cell) and writes the database as DEF twice (eco/route.sh runs the rounds): route_scratch.def, where every
# other wire is held as special wiring, which global routing (eco/route_global.tcl) takes as blockage and on which
# the first round routes in detail; and route_base.def, where every other net keeps its regular wiring, from which
# eco/route_window.py writes the DEF of the repair rounds. The detailed router takes regular nets with ROUTED wiring
# for its own (on the release database, forty nets with their wires removed grew it past 19 GB at a tenth of its
# first pass), and crashed writing pin access points back into a database read from .odb (signal 11 in
# dbITerm::setAccessPoint), so the routing runs on DEFs.
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# nets of the patch
set patch_nets [dict create]
foreach file $::env(ECO_NET_FILES) {
  set input [open $file]
  while {[gets $input name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set patch_nets $name $net
    }
  }
  close $input
}
dict for {name net} $patch_nets {
  if {[$net isSpecial]} {
    error "route: patch net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "route: patch net $name has a non-default rule, which the copy back does not carry"
  }
  $net clearGuides
}
puts "route: [dict size $patch_nets] nets of the patch"

# New cells sit where fillers were, under wires of other nets that could cross their pins. A net with a wire on
# M1 or M2 over a new cell (ECO_NEW_CELLS, left empty in the repair rounds, whose start has been routed with them)
# is routed again with the patch.
set new_boxes {}
if {$::env(ECO_NEW_CELLS) ne ""} {
  set input [open $::env(ECO_NEW_CELLS)]
  while {[gets $input line] >= 0} {
    lappend new_boxes [[$block findInst [lindex [split $line "\t"] 0]] getBBox]
  }
  close $input
}

proc cse_over_new_cells {shape} {
  if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M1 M2}} {
    return 0
  }
  foreach box $::new_boxes {
    if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] &&
        [$box yMin] < [$shape yMax]} {
      return 1
    }
  }
  return 0
}

# nets whose wires cross the new cells go with the patch; the other nets keep their wiring in route_base.def
set released 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set over 0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {!$over && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      if {[cse_over_new_cells [odb::dbWirePathShape_shape_get $path_shape]]} {
        set over 1
        break
      }
    }
  }
  if {$over} {
    odb::dbWire_destroy $wire
    $net clearGuides
    dict set patch_nets [$net getName] $net
    incr released
  }
}
puts "route: $released nets over new cells routed again with the patch"
write_def $::env(ECO_RECORDS)/route_base.def
set output [open $::env(ECO_RECORDS)/route_nets.txt w]
puts $output [join [lsort [dict keys $patch_nets]] "\n"]
close $output

# every other wire held as special wiring for global routing. The path iterator gives no patch rectangles; the few
# on held nets are missing here, and are in route_base.def.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        lappend shapes [list via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] $x $y]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    odb::dbSBox_create $swire {*}[lrange $entry 1 end] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net clearGuides
  incr held
}
puts "route: $held routed nets held as special wiring for global routing"
write_def $::env(ECO_RECORDS)/route_scratch.def
