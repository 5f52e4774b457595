# Slack on the extracted layout, the SPEF read for each corner

# The stock report reads the SPEF once, which leaves the fast corner's hold a
# few ps off sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/6_timing.rpt "final, extracted"
write_hold_endpoints $::env(REPORTS_DIR)/6_hold.tsv fast

# Slack at each speed grade
# One layout serves both grades. Each grade's report reads the project's constraints again at its engine period,
# with the tree built, as sign-off reads them; the report above times the constraints as the flow wrote them.
set build_period $::env(CLK_PERIOD_PS)
set ::clock_tree_built 1
foreach period $::env(GRADE_PERIODS_PS) {
  set ::env(CLK_PERIOD_PS) $period
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
  write_timing_report $::env(REPORTS_DIR)/6_timing_$period.rpt "final, extracted, engine clock $period ps"
}
set ::env(CLK_PERIOD_PS) $build_period
