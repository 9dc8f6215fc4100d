# the flow's report reads the extracted SPEF into one corner; each corner gets it here
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "no extracted parasitics at $spef"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

set report $::env(REPORTS_DIR)/6_corners.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -corner slow -format end -group_path_count 100 >> $report
report_checks -path_delay min -corner fast -format end -group_path_count 100 >> $report
puts "final_report: per-corner timing in $report"
