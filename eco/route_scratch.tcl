# The patch's nets routed alone on the DEF of eco/route_hold.tcl, where every other wire is fixed special wiring.
# Timing is loaded only so that global routing finds the clock nets and keeps them on the clock layers.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_RECORDS)/route_scratch.def
set block [ord::get_db_block]
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(SDC_FILE)
source $::env(PROJECT_DIR)/flow/global_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_iterations 30 -verbose
set report $::env(ECO_RECORDS)/route_drc_$::env(ECO_ROUTE_ROUND).rpt
detailed_route -output_drc $report -droute_end_iter 10 -verbose 1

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
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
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
