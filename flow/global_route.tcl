# One global route of the placed block, for congestion by region

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
read_db $results/3_6_place_repair_timing.odb

set_thread_count $::env(FLOW_THREADS)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -guide_file $reports/4_groute.guide \
  -congestion_report_file $reports/4_congestion.rpt \
  -allow_congestion -critical_nets_percentage 0 -verbose

# Track use by region and layer, from the guides: a guide holds one track over
# its length in the layer's direction, less one gcell (its own width) for the ends.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set corner_x $height
set corner_y [expr {$height / 2.0}]
set regions [dict create \
  north_west [list 0.0 $corner_y $corner_x $height] \
  south_west [list 0.0 0.0 $corner_x $corner_y] \
  south_east [list $corner_x 0.0 [expr {2.0 * $height}] $corner_y]]

# Bus band of each arm: the weight stacks less 14 um at either end, where the
# grid keeps its via stacks out of M6
set stacks [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^g_column\[\d+\]\.} [string map {\\ {} / .} [$inst getName]]]} {
    continue
  }
  set box [$inst getBBox]
  set arm [expr {[ord::dbu_to_microns [$box yMin]] > $corner_y ? "band_north_west" : "band_south_east"}]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {[dict exists $stacks $arm]} {
    lassign [dict get $stacks $arm] old_low old_high
    set low [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set stacks $arm [list $low $high]
}
dict for {arm span} $stacks {
  lassign $span low high
  if {$arm eq "band_south_east"} {
    dict set regions $arm [list $corner_x [expr {$low + 14.0}] [expr {2.0 * $height}] [expr {$high - 14.0}]]
  } else {
    dict set regions $arm [list 0.0 [expr {$low + 14.0}] $corner_x [expr {$high - 14.0}]]
  }
}

set demand [dict create]
foreach region [dict keys $regions] {
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    dict set demand $region $layer_name 0.0
  }
}
set stream [open $reports/4_groute.guide]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer_name
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set x0 [ord::dbu_to_microns $x0]
  set y0 [ord::dbu_to_microns $y0]
  set x1 [ord::dbu_to_microns $x1]
  set y1 [ord::dbu_to_microns $y1]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  dict for {region window} $regions {
    lassign $window wx0 wy0 wx1 wy1
    set cy [expr {($y0 + $y1) / 2.0}]
    set cx [expr {($x0 + $x1) / 2.0}]
    if {$horizontal} {
      if {$cy < $wy0 || $cy >= $wy1} {
        continue
      }
      set length [expr {min($x1, $wx1) - max($x0, $wx0) - ($y1 - $y0)}]
    } else {
      if {$cx < $wx0 || $cx >= $wx1} {
        continue
      }
      set length [expr {min($y1, $wy1) - max($y0, $wy0) - ($x1 - $x0)}]
    }
    if {$length > 0 && [dict exists $demand $region $layer_name]} {
      dict set demand $region $layer_name [expr {[dict get $demand $region $layer_name] + $length}]
    }
  }
}
close $stream

set output [open $reports/4_groute_regions.rpt w]
puts $output [format "%-15s %s" region "track use by layer, in % (guides against all tracks)"]
dict for {region window} $regions {
  lassign $window wx0 wy0 wx1 wy1
  set line [format "%-15s" $region]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set capacity [expr {($wy1 - $wy0) / $pitch * ($wx1 - $wx0)}]
    } else {
      set capacity [expr {($wx1 - $wx0) / $pitch * ($wy1 - $wy0)}]
    }
    set used [dict get $demand $region $layer_name]
    append line [format "  %s %5.1f" $layer_name [expr {100.0 * $used / $capacity}]]
  }
  puts $output $line
}

# Congested gcell edges and their excess tracks by region, from the report
set edges [dict map {region window} $regions {expr 0}]
set excess $edges
set stream [open $reports/4_congestion.rpt]
set text [read $stream]
close $stream
foreach {match over x0 y0 x1 y1} [regexp -all -inline {congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
  set cx [expr {($x0 + $x1) / 2.0}]
  set cy [expr {($y0 + $y1) / 2.0}]
  dict for {region window} $regions {
    lassign $window wx0 wy0 wx1 wy1
    if {$cx >= $wx0 && $cx < $wx1 && $cy >= $wy0 && $cy < $wy1} {
      dict incr edges $region
      dict incr excess $region $over
    }
  }
}
dict for {region count} $edges {
  puts $output [format "%-15s %5d congested gcell edges, %5d tracks over" $region $count [dict get $excess $region]]
}

close $output

set stream [open $reports/4_groute_regions.rpt]
puts [read $stream]
close $stream
