# Slack of the placed block at the slow corner, by path group

set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set output [open $::env(SLACK_REPORT) w]
set negative 0
puts $output [format "%-12s %10s %12s %10s" group "setup WNS" "setup TNS" "hold WNS"]
foreach group [lsort [sta::path_group_names]] {
  if {$group eq "unconstrained"} {
    continue
  }
  set setup [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set hold [find_timing_paths -path_group [list $group] -path_delay min -group_path_count 1]
  if {[llength $setup] == 0 && [llength $hold] == 0} {
    continue
  }
  set worst 1e9
  set total 0.0
  foreach path $setup {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  set hold_worst 1e9
  foreach path $hold {
    set hold_worst [expr {min($hold_worst, [get_property $path slack])}]
  }
  puts $output [format "%-12s %10s %12.1f %10s" $group \
    [expr {[llength $setup] ? [format %.1f $worst] : "-"}] $total \
    [expr {[llength $hold] ? [format %.1f $hold_worst] : "-"}]]
  if {$worst < 0 || $hold_worst < 0} {
    incr negative
  }
}
puts $output ""
close $output
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(SLACK_REPORT).paths
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end > $::env(SLACK_REPORT).failing

set stream [open $::env(SLACK_REPORT)]
puts [read $stream]
close $stream
if {$negative > 0} {
  puts "Slack: $negative path groups with negative slack"
  exit 1
}
