# Slack on the extracted layout, the SPEF read for each corner

# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/6_timing.rpt "final, extracted"
write_hold_endpoints $::env(REPORTS_DIR)/6_hold.tsv fast
