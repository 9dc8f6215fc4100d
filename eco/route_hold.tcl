# Routes only the nets of the patch, in three sessions: this one writes the patch database with every other wire
# held as special wiring (eco/route_scratch.tcl routes that DEF, eco/route_splice.tcl copies the new wires into the
# database). The detailed router takes every regular net for its own: on the release database, forty nets with
# their wires removed grew it past 19 GB at a tenth of its first pass. Held wires are fixed for the routers. The
# router crashed writing pin access points back into a database read from .odb (signal 11 in
# dbITerm::setAccessPoint), so the routing runs on a DEF. The path iterator gives no patch rectangles, so the few
# on held nets are not seen by the router.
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
# M1 or M2 over a new cell is routed again with the patch.
set new_boxes {}
set input [open $::env(ECO_RECORDS)/new_cells.txt]
while {[gets $input line] >= 0} {
  lappend new_boxes [[$block findInst [lindex [split $line "\t"] 0]] getBBox]
}
close $input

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

# every other wire held as special wiring
set held {}
set released 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes {}
  set over 0
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {!$over && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[cse_over_new_cells $shape]} {
        set over 1
        break
      }
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        lappend shapes [list via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}] $x $y]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$over} {
    odb::dbWire_destroy $wire
    $net clearGuides
    dict set patch_nets [$net getName] $net
    incr released
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach entry $shapes {
    odb::dbSBox_create $swire {*}[lrange $entry 1 end] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  $net clearGuides
  lappend held $net
}
puts "route: [llength $held] routed nets held, $released over new cells routed again with the patch"

write_def $::env(ECO_RECORDS)/route_scratch.def
set output [open $::env(ECO_RECORDS)/route_nets.txt w]
puts $output [join [lsort [dict keys $patch_nets]] "\n"]
close $output
