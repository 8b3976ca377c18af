# Final timing at each corner

# The stock report reads the SPEF once, for the first corner only. Reading it
# for each corner puts fast-corner hold where sign-off finds it.
set spef $::env(RESULTS_DIR)/6_final.spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

set report $::env(REPORTS_DIR)/6_corners.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
