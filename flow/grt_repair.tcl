# setup repair on the global route's parasitics, and hold where the tree stage left misses; the repaired design is
# then routed globally again in full, and design and setup repair run once more on that route inside an incremental
# route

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

# Edges over capacity after a global route, from the router's final congestion table, which tee takes from its log
# (the router writes the congestion report only when edges are left over): with no report file the table's total
# overflow must be 0, and with one the report's edges are counted. A route whose log has no Total line stops the
# stage.
proc grt_repair_overflow {label route_log congestion_report} {
  set table_overflow ""
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      set table_overflow $total
    }
  }
  if {$table_overflow eq ""} {
    error "$label: no Total line in the router's final congestion table"
  }
  if {[file exists $congestion_report]} {
    set overflow 0
    set report [open $congestion_report]
    foreach line [split [read $report] "\n"] {
      if {[regexp {violation type: Horizontal congestion|violation type: Vertical congestion} $line]} {
        incr overflow
      }
    }
    close $report
    if {$overflow == 0} {
      error "$label: $congestion_report lists no edge over capacity, the router's table $table_overflow"
    }
  } elseif {$table_overflow == 0} {
    set overflow 0
  } else {
    error "$label: total overflow $table_overflow in the router's table but no $congestion_report"
  }
  puts "$label: $overflow edges over capacity (total overflow $table_overflow in the router's table)"
  if {$overflow > $::env(GRT_REPAIR_MAX_OVERFLOW)} {
    error "$label: $overflow edges over capacity, more than $::env(GRT_REPAIR_MAX_OVERFLOW)"
  }
  return $overflow
}

set route_args [concat $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend route_args -resistance_aware
}

# The repaired design is routed globally again in full, with the congestion rounds of the first route (an
# incremental route of the repaired nets had left overflow it could not remove, GRT-0116 after 2,136 hold buffers in
# the second pass). After 2,661 hold buffers the third pass's full route ended its 30 rounds with one edge over on M4
# and stopped with GRT-0116; the stage now goes on with at most GRT_REPAIR_MAX_OVERFLOW edges over, which detailed
# routing resolves, and stops above that.
set congestion_report $::env(REPORTS_DIR)/congestion_post_repair.rpt
file delete -force $congestion_report
tee -variable route_log [list global_route -congestion_report_file $congestion_report {*}$route_args]
grt_repair_overflow "global route after repair" $route_log $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# The full route changes the parasitics that the repair above saw: in the fourth pass it took setup from -13.1 ps
# before repair to -82.5 ps after it, with 80 slew misses, through nets whose slew design repair had not seen
# (runs/fourth_pass.rst). Design repair and setup repair (the worst fifth again) run once more on this route, inside
# an incremental route, which routes the nets that they change as they go. On the fourth pass's stage database this
# round inserted 29 buffers on 22 nets and resized 21 cells, and gave +5.7 ps, no failing setup endpoint and no slew
# miss on its parasitics. Design repair here keeps GRT_FINAL_SLEW_MARGIN percent of each
# slew limit in hand: on the fifth pass (make signoff of commit 35c1fa2) this round left no slew miss on the global
# route but 585 pins above 80% of their limit, and the routed and extracted design had 31 pins over at SS, up to 15%
# over. With 20% kept, the same stage inserted 140 buffers on 91 nets here (29 on 22 without), left no pin above 80%
# and read +0.95 ps of setup (+0.90 without), with no edge over capacity (variant s20, runs/fifth_pass.rst).
global_route -start_incremental
set ::env(SLEW_MARGIN) $::env(GRT_FINAL_SLEW_MARGIN)
repair_design_helper
unset ::env(SLEW_MARGIN)
repair_timing_helper -setup -repair_tns $::env(GRT_REPAIR_TNS_PERCENT)
# Hold is repaired here too, to HOLD_SLACK_MARGIN: on the mended RTL (fb1c629) this round without it took hold from
# -2.51 ps to -12.58 ps, and the routed design after the ECO stage kept three hold misses at FF in mode shift, worst
# -2.23 ps (two scan inputs and an SRAM's write data), which no threshold swap could mend (runs/rtl_mends.rst).
repair_timing_helper -hold
detailed_placement
set congestion_report $::env(REPORTS_DIR)/congestion_post_final_repair.rpt
file delete -force $congestion_report
set incremental_args [list -end_incremental -verbose -allow_congestion -congestion_report_file $congestion_report]
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend incremental_args -resistance_aware
}
tee -variable route_log [list global_route {*}$incremental_args]
grt_repair_overflow "incremental route after the final repair" $route_log $congestion_report

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
