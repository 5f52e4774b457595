# Leakage of the spare cells at the typical corner, beside the block's

set platform $::env(PLATFORM_DIR)
set database $::env(SPARE_DB)
set report_name $::env(SPARE_REPORT)
set_thread_count 1

if {![file isfile $database]} {
  puts "FAIL no database '$database'"
  exit 1
}

# typical libraries only, as the sign-off's power check uses
set libraries {}
foreach flavor {LVT SLVT} {
  foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_TT_nldm_2*.lib*] {
    lappend libraries $lib
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib [lsort $libraries] {
  read_liberty $lib
}
read_db $database

# Tie cells hold the spares' inputs, so their states, and with them their
# leakage, are known without activity or constraints.
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  puts "FAIL no spare cells in $database"
  exit 1
}
set spare_leakage 0.0
foreach cell $spares {
  set figures [sta::instance_power $cell [sta::cmd_scene]]
  set spare_leakage [expr {$spare_leakage + [lindex $figures 2]}]
}
set total [sta::design_power [sta::cmd_scene]]
set total_leakage [lindex $total 2]
if {$total_leakage <= 0.0} {
  puts "FAIL no leakage figure for the block"
  exit 1
}

set stream [open $report_name w]
puts $stream "# spare cells of $database, typical corner"
puts $stream [format "spare cells          %8d" [llength $spares]]
puts $stream [format "spare leakage        %8.2f uW" [expr {$spare_leakage * 1e6}]]
puts $stream [format "block leakage        %8.3f mW" [expr {$total_leakage * 1e3}]]
puts $stream [format "spare share          %8.2f %%" [expr {100.0 * $spare_leakage / $total_leakage}]]
close $stream
puts [read [open $report_name]]
