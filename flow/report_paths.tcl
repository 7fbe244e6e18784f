# PLACED TIMING
# Slow corner, with the SDC's derates and uncertainty, clocks still ideal.
# The totals are taken over both corners.
set report $::env(REPORTS_DIR)/3_place_paths.rpt
report_wns -max -digits 1 > $report
report_tns -max -digits 1 >> $report
foreach group {acs nco} {
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 1 -format end -digits 1 >> $report
}
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock -fields {fanout capacitance slew} -digits 1 >> $report
foreach group {acs nco} {
  report_checks -corner slow -path_delay max -path_group $group -group_path_count 3 -format full_clock -fields {fanout slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
report_design_area >> $report
