source [file join [file dirname [info script]] sram_clock.tcl]

# SRAM clock pins back on the register tree
cse_hang_srams $::env(SRAM_CLOCK_LEVELS_UP)

# port budgets count from the mean clock arrival, which exists only once the tree is built. SDC_FILE is unset by
# this step; FLOW_SDC_FILE carries the same path
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# early branches delayed to the mean arrival
cse_balance_branches $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_THRESHOLD)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold at both corners, then legal again
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
