# setup repair at both corners once the cells are legal, then legal again; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells added here
global_connect
