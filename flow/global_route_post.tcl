# Slack on the global routes, after their repair

source [file join [file dirname [info script]] timing_report.tcl]
estimate_parasitics -global_routing
write_timing_report $::env(REPORTS_DIR)/5_1_grt_timing.rpt "global route, after its repair"
write_hold_endpoints $::env(REPORTS_DIR)/5_1_grt_hold.tsv fast
