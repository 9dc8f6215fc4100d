# setup repair on the global route's parasitics, and hold where the tree stage left misses; the repaired design is
# then routed globally again in full

# the stage's SDC is the one written after the tree; the project SDC is read again so that the port budgets'
# reference register is chosen on this stage's clock arrivals
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup repair here works on the worst fifth of the failing endpoints; the rest is left to the ECO stage. The
# repair runs outside the global router's incremental mode, as in the stock flow: inside it (the second pass's
# arrangement, where each move rerouted its nets), the third pass stopped twice in setup repair with GRT-0229
# (edge usage 65535 against 3400, runs/third_pass.rst). Nets that the repair changes are estimated from placement
# while it runs.
repair_design_helper
repair_timing_helper -setup -repair_tns $::env(GRT_REPAIR_TNS_PERCENT)
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing_helper -hold
}
detailed_placement

# The repaired design is routed globally again in full, with the congestion rounds of the first route (an
# incremental route of the repaired nets had left overflow it could not remove, GRT-0116 after 2,136 hold buffers in
# the second pass). After 2,661 hold buffers the third pass's full route ended its 30 rounds with one edge over on M4
# and stopped with GRT-0116; the stage now goes on with at most GRT_REPAIR_MAX_OVERFLOW edges over, which detailed
# routing resolves, and stops above that.
set route_args [concat $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend route_args -resistance_aware
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$route_args
set overflow 0
set report [open $::env(REPORTS_DIR)/congestion_post_repair.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {violation type: Horizontal congestion|violation type: Vertical congestion} $line]} {
    incr overflow
  }
}
close $report
puts "global route after repair: $overflow edges over capacity"
if {$overflow > $::env(GRT_REPAIR_MAX_OVERFLOW)} {
  error "global route after repair: $overflow edges over capacity, more than $::env(GRT_REPAIR_MAX_OVERFLOW)"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
