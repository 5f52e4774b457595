# Repair after global placement

source [file join [file dirname [info script]] dont_use.tcl]

# With PLACE_HOLD_REPAIR = 0 the placement's repair mends setup only, and hold
# waits for the repair after the tree, where the clocks are propagated. The
# stage's own command repairs both, so it is narrowed to setup here.
if {!$::env(PLACE_HOLD_REPAIR)} {
  rename ::repair_timing ::repair_timing_both
  proc ::repair_timing {args} {
    ::repair_timing_both -setup {*}$args
  }
}
