source [file join [file dirname [info script]] sram_clock.tcl]

# port budgets count from the mean clock arrival, which exists only once the tree is built. SDC_FILE is unset by
# this step; FLOW_SDC_FILE carries the same path
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# every clock gate on the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock after the tree"
  }
}

# SRAM clock pins back on the register tree, each early enough to be padded to the mean
cse_hang_srams_timed $::env(SRAM_CLOCK_MARGIN)
estimate_parasitics -placement

# early leaves delayed to the mean arrival
cse_balance_leaves $::env(CLOCK_BALANCE_STEP) $::env(CLOCK_BALANCE_THRESHOLD)

# scan chains in clock-leaf order
source [file join [file dirname [info script]] scan_order.tcl]
cse_order_chains $::env(SCAN_CHAINS)
detailed_placement

# the port budgets' reference register is chosen at the mean arrival again, now that the tree is final
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

# slew and capacitance, then setup and hold at both corners, then legal again
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
