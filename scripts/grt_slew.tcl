# Slew headroom on a global-route database, at the slow corner on the global route's parasitics: the pins over
# their limit, and over 90, 85 and 80% of it, counted by lowering the design's limit in this session alone
# (set_max_transition on the design; the Liberty files give every pin 320 ps). Run through the flow's environment
# (make grt-slew VARIANT=NAME), which reads VARIANT's 5_1_grt.odb. Fails on a missing database.
source $::env(SCRIPTS_DIR)/load.tcl
if {![file exists $::env(RESULTS_DIR)/5_1_grt.odb]} {
  error "grt_slew: no $::env(RESULTS_DIR)/5_1_grt.odb"
}
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -global_routing
set limit $::env(GRT_SLEW_LIMIT_PS)
foreach band {1.0 0.9 0.85 0.8} {
  set_max_transition [expr {$band * $limit}] [current_design]
  puts [format "grt_slew: pins over %.0f ps (%.0f%% of %.0f ps): %d" [expr {$band * $limit}] [expr {$band * 100}] \
    $limit [sta::max_slew_violation_count]]
}
