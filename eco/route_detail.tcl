# Detailed routing of the nets of route_nets.txt on ECO_ROUTE_DEF, with the guides of eco/route_global.tcl. In the
# first round that is route_scratch.def of eco/route_hold.tcl, where every other wire is special wiring; in the
# repair rounds it is route_window.def of eco/route_window.py, where every other net near the guides has FIXED
# wiring and no guide, which the router keeps and checks the new wires against with every spacing rule.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
read_guides $::env(ECO_RECORDS)/route.guide
set report $::env(ECO_RECORDS)/route_drc_$::env(ECO_ROUTE_ROUND).rpt
detailed_route -output_drc $report -droute_end_iter 10 -verbose 1

set patch_nets [dict create]
set input [open $::env(ECO_RECORDS)/route_nets.txt]
while {[gets $input name] >= 0} {
  dict set patch_nets $name 1
}
close $input

# held nets in the router's remaining violations are routed with the patch in the next round
set violations 0
set involved [dict create]
set input [open $report]
while {[gets $input line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  foreach source [regexp -all -inline {net:\S+} $line] {
    set name [string range $source 4 end]
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $patch_nets $name] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set involved $name 1
    }
  }
}
close $input
puts "route: round $::env(ECO_ROUTE_ROUND), $violations violations left, [dict size $involved] held nets in them"
set output [open $::env(ECO_RECORDS)/route_release.txt a]
foreach name [dict keys $involved] {
  puts $output $name
}
close $output

write_def $::env(ECO_RECORDS)/route_routed.def
if {$violations} {
  exit 2
}
