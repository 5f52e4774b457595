# Hold repair on the routed layout, from extracted parasitics

# Before routing, hold is repaired only where the estimate misses. What is left
# under the margins here is mended with buffers that are placed between the
# cells already standing and routed on their own.

set flow_dir [file dirname [info script]]
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir timing_report.tcl]
set_propagated_clock [all_clocks]

proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_and_read $::env(RESULTS_DIR)/5_2_route.spef

# Margin
# Every endpoint gets the largest amount by which this extraction read hold
# above sign-off's on release 1.0. The SRAM inputs need no more, since the
# constraints already raise their typical-only hold time by 10%.
set margin $::env(HOLD_ECO_MARGIN)

write_timing_report $::env(REPORTS_DIR)/5_3_before_eco.rpt "routed, extracted, before the hold repair"
write_hold_endpoints $::env(REPORTS_DIR)/5_3_hold_before_eco.tsv fast

# Repair, then legalize with the cells that the repair left alone held in place
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin {*}$::env(HOLD_ECO_ARGS) -verbose
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

# Slack after the repair, extracted again
extract_and_read $::env(RESULTS_DIR)/5_3_eco.spef
write_timing_report $::env(REPORTS_DIR)/5_3_after_eco.rpt "routed, extracted, after the hold repair"
write_hold_endpoints $::env(REPORTS_DIR)/5_3_hold_after_eco.tsv fast
