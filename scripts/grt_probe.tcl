# Global route of a database with its clock tree built, and the clock arrivals and worst slack at one corner on
# the global route's parasitics (or on placement estimates with GRT_PROBE_ESTIMATES = 1). It changes nothing in the
# flow's databases. The options compared in the run record "Fourth pass":
#   GRT_PROBE_CLOCK_LAYERS  layer range of the clock nets (the flow: M4-M7)
#   GRT_PROBE_NDR           none, or 2w: every clock net at twice the layers' width
#   GRT_PROBE_RESISTANCE    1: global_route -resistance_aware
#   GRT_PROBE_ADJUSTMENTS   stage: the layer adjustments of the flow's global route stage (flow/global_route.tcl
#                           after flow/fastroute.tcl); even: fastroute.tcl's 0.25 on every layer alone
foreach name {DESIGN_ODB DESIGN_SDC LIB_FILES PROJECT_DIR PLATFORM_DIR GRT_PROBE_CLOCK_LAYERS GRT_PROBE_NDR
  GRT_PROBE_RESISTANCE GRT_PROBE_ADJUSTMENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(DESIGN_ODB) $::env(DESIGN_SDC) {*}$::env(LIB_FILES)] {
  if {![file exists $file]} {
    error "no $file"
  }
}
if {[llength $::env(LIB_FILES)] < 5} {
  error "LIB_FILES names [llength $::env(LIB_FILES)] libraries"
}
set project $::env(PROJECT_DIR)
define_corners probe
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $project/flow/layer_rc.tcl
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $project/flow/fastroute.tcl
switch $::env(GRT_PROBE_ADJUSTMENTS) {
  stage {
    source $project/flow/global_route.tcl
  }
  even {}
  default {
    error "GRT_PROBE_ADJUSTMENTS is $::env(GRT_PROBE_ADJUSTMENTS), not stage or even"
  }
}
set_routing_layers -clock $::env(GRT_PROBE_CLOCK_LAYERS)

set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
if {![llength $clock_nets]} {
  error "no clock net in [file tail $::env(DESIGN_ODB)]: the tree is not built"
}
switch $::env(GRT_PROBE_NDR) {
  none {}
  2w {
    create_ndr -name probe_clock_width -width {M2:M7 *2} -spacing {M2:M7 *1}
    foreach net $clock_nets {
      assign_ndr -ndr probe_clock_width -net [$net getName]
    }
  }
  default {
    error "GRT_PROBE_NDR is $::env(GRT_PROBE_NDR), not none or 2w"
  }
}
puts "probe: [llength $clock_nets] clock nets, layers $::env(GRT_PROBE_CLOCK_LAYERS), rule $::env(GRT_PROBE_NDR),\
  resistance-aware $::env(GRT_PROBE_RESISTANCE), adjustments $::env(GRT_PROBE_ADJUSTMENTS)"

set_propagated_clock [all_clocks]
if {[info exists ::env(GRT_PROBE_ESTIMATES)] && $::env(GRT_PROBE_ESTIMATES)} {
  estimate_parasitics -placement
  puts "probe: placement estimates"
} else {
  set arguments {-congestion_iterations 30 -verbose -allow_congestion}
  if {$::env(GRT_PROBE_RESISTANCE)} {
    lappend arguments -resistance_aware
  }
  set start [clock seconds]
  global_route {*}$arguments
  puts "probe: global route [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns

# arrival of the rising edge at every register clock pin of clk, the SRAMs' among them (their views hold flops)
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrives at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set times [lmap item $arrivals {lindex $item 0}]
set count [llength $times]
set mean [expr {[tcl::mathop::+ {*}$times] / double($count)}]
set late {40 0 60 0 80 0}
foreach time $times {
  foreach limit {40 60 80} {
    if {$time > $mean + $limit} {
      dict incr late $limit
    }
  }
}
puts [format "probe: %d clock pins, arrival min %.1f mean %.1f max %.1f ps, after the mean by more than 40/60/80 ps:\
  %d %d %d, latest %+.1f ps" $count [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
  [dict get $late 40] [dict get $late 60] [dict get $late 80] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
foreach item [lrange [lsort -real -decreasing -index 0 $arrivals] 0 4] {
  puts [format "probe: late %.1f %s" {*}$item]
}
