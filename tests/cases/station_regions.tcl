# Trial station regions on a copy of the routed layout

read_db $::env(REGION_DB_IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each box is 30 um square with its centre 5 um east of the station's present
# centre, so that some flip-flops fall outside it. The SE down station's region has a name of its
# own and must be found through the flip-flops assigned to it. The hub input
# register gets one region for each half.
set half [expr {15 * $micron}]
set shift [expr {5 * $micron}]
set regions {
  station_launch     {u_down_launch.q[}          0 667
  station_arm0_down  {g_arm[0].u_down_station.q[} 0 667
  station_nw_down    {g_arm[1].u_down_station.q[} 0 667
  station_se_up      {g_arm[0].u_up_station.q[}   0 99
  station_nw_up      {g_arm[1].u_up_station.q[}   0 99
  station_capture_se {u_up_capture.q[}            0 99
  station_capture_nw {u_up_capture.q[}            100 199
}
foreach {name prefix low high} $regions {
  set flops {}
  foreach inst [$block getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $path] == 0 &&
        [regexp {^(\d+)\]} [string range $path [string length $prefix] end] -> bit] && $bit >= $low && $bit <= $high} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    puts "FAIL no flip-flops for $name"
    exit 1
  }
  set x 0.0
  set y 0.0
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {round($x / [llength $flops]) + $shift}]
  set y [expr {round($y / [llength $flops])}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {max([$core xMin], $x - $half)}] [expr {max([$core yMin], $y - $half)}] \
    [expr {min([$core xMax], $x + $half)}] [expr {min([$core yMax], $y + $half)}]
  foreach inst $flops {
    $region addInst $inst
  }
  puts "$name: [llength $flops] flip-flops"
}

write_db $::env(REGION_DB_OUT)
