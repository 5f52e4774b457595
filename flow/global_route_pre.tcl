# Global route set-up

# The floorplan stores the layer allowances in the database. They are set
# again here, so that a change reaches the global route without a new floorplan.
set flow_dir [file dirname [info script]]
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir fastroute.tcl]

# Repair on the global routes
# The stage repairs setup and hold in one call with the flow's margins. The
# call is split here, so that the hold repair alone gets the kit's delay cells
# and this stage's options, and the endpoints' hold is dumped before it.
source [file join $flow_dir timing_report.tcl]
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  write_timing_report $::env(REPORTS_DIR)/5_1_grt_before_repair.rpt "global route, before its repair"
  write_hold_endpoints $::env(REPORTS_DIR)/5_1_grt_hold_before_repair.tsv fast

  set delay_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
  stock_repair_timing_helper -setup {*}$args
  unset_dont_use $delay_cells
  stock_repair_timing_helper -hold {*}$::env(HOLD_GRT_ARGS) {*}$args
  set_dont_use $delay_cells
}
