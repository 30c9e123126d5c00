# After the final report

source [file join [file dirname [info script]] .. scripts flow stage_report.tcl]

# Read the extracted parasitics into each corner
# The stock report reads the SPEF once for all corners, which left hold at
# the fast corner a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage "final, extracted"

# Write the worst paths of each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    > $::env(REPORTS_DIR)/6_final_hold_$corner.rpt
}
report_clock_skew > $::env(REPORTS_DIR)/6_final_clock_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_final_electrical.rpt
