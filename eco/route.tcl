# Routes only the nets of the patch. The detailed router takes every regular net for its own: on the release
# database, forty nets with their wires removed grew it past 20 GB at a tenth of its first pass (run record
# "Release 1.1"). Every other routed net is therefore held while the patch is routed: its wire is detached and its
# shapes stand in as special wiring, which the routers treat as fixed, and afterwards each wire goes back to its
# net unchanged. The path iterator gives no patch rectangles, so the few on held nets are not seen by the router.
# The global route guides that the database keeps from the flow are cleared, since the router reads every net's.
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# timing is loaded only so that global routing finds the clock nets and keeps them on the clock layers
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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
  $net clearGuides
}
puts "route: [dict size $patch_nets] nets of the patch"

# every other wire held as special wiring
set held {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $swire $wire]
}
puts "route: [llength $held] routed nets held"

# the patch's nets alone, on the flow's layers and adjustments
global_route -guide_file $::env(ECO_RECORDS)/route.guide -congestion_iterations 30 -verbose
set arguments [list -output_drc $::env(ECO_RECORDS)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$arguments

# held wires back on their nets
foreach entry $held {
  lassign $entry net swire wire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# each patch net must now be routed
set unrouted 0
dict for {name net} $patch_nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "route: $name is not routed"
    incr unrouted
  }
}
if {$unrouted} {
  error "route: $unrouted nets of the patch are not routed"
}
write_db $::env(ECO_OUTPUT_ODB)
