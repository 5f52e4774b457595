# Bus station registers held at the arm mouths

# The flow sources this file inside a procedure, and the procedures below
# share these.
global row_height site_width corner_x corner_y station_density station_gap macro_boxes station_boxes station_cells

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set corner_x [[$block getDieArea] yMax]
set corner_y [expr {$corner_x / 2}]

# Each box holds its registers and their output inverters at this density,
# which leaves room for the taps in its rows and for the buffers that the
# placement's repair adds to the groups.
set station_density 0.5
set station_gap [ord::microns_to_dbu 5.0]

# arms, by the columns whose weight macros stand in them
set columns {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [ord::microns_to_dbu 1.0]
  if {$halo ne "NULL"} {
    lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin] - $margin}] [expr {[$box yMin] - [$halo yMin] - $margin}] \
      [expr {[$box xMax] + [$halo xMax] + $margin}] [expr {[$box yMax] + [$halo yMax] + $margin}]]
  } else {
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  if {[regexp {^g_column\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> column]} {
    dict lappend columns $column $box
  }
}
set column_count [dict size $columns]
set arm0_columns [expr {($column_count + 1) / 2}]

proc arm_extent {columns first last} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  for {set column $first} {$column <= $last} {incr column} {
    foreach box [dict get $columns $column] {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  list $x0 $y0 $x1 $y1
}

# The SE arm is the one whose macros lie east of the corner.
set extent0 [arm_extent $columns 0 [expr {$arm0_columns - 1}]]
set extent1 [arm_extent $columns $arm0_columns [expr {$column_count - 1}]]
if {[lindex $extent0 0] >= $corner_x && [lindex $extent1 1] >= $corner_y} {
  set arm_side {0 se 1 nw}
  set extents [dict create se $extent0 nw $extent1]
} elseif {[lindex $extent1 0] >= $corner_x && [lindex $extent0 1] >= $corner_y} {
  set arm_side {0 nw 1 se}
  set extents [dict create se $extent1 nw $extent0]
} else {
  utl::error FLW 950 "The columns' macros do not lie in one arm each"
}

# Members of a station: its flip-flops and the inverters on their QN outputs
proc station_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {$load ne $inst && [string match INV* [[$load getMaster] getName]]} {
          lappend cells $load
        }
      }
    }
  }
  lsort -unique $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# A box is free when rows cover it, it meets no macro or halo, and it keeps
# a gap to the other stations for their repeaters.
proc box_is_free {x0 y0 x1 y1} {
  foreach other $::macro_boxes {
    lassign $other a b c d
    if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
      return 0
    }
  }
  set gap $::station_gap
  foreach other $::station_boxes {
    lassign $other a b c d
    if {$x0 < $c + $gap && $x1 > $a - $gap && $y0 < $d + $gap && $y1 > $b - $gap} {
      return 0
    }
  }
  set covered 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      incr covered [$box dy]
    }
  }
  expr {$covered == $y1 - $y0}
}

proc snap {value step} {
  expr {$step * round(double($value) / $step)}
}

# Slide a box of the given size from (x, y), its lower left corner, by
# (dx, dy) until it is free.
proc slide_box {x y width height dx dy} {
  for {set step 0} {$step < 4000} {incr step} {
    set x0 [snap [expr {$x + $step * $dx}] $::site_width]
    set y0 [snap [expr {$y + $step * $dy}] $::row_height]
    if {[box_is_free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
      return [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    }
  }
  utl::error FLW 951 "No free box of [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# Box of the station's area at the target density, its width over its height
# given by the aspect
proc box_size {cells {aspect 1.0}} {
  set area [expr {[cell_area $cells] / $::station_density}]
  set height [expr {$::row_height * ceil(sqrt($area / $aspect) / $::row_height)}]
  set width [expr {$::site_width * ceil($area / $height / $::site_width)}]
  list [expr {int($width)}] [expr {int($height)}]
}

proc hold_station {name cells box} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block station_$name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region station_$name]
  foreach inst $cells {
    $group addInst $inst
  }
  lappend ::station_boxes $box
  puts [format "Station %-8s %4d cells in (%.2f, %.2f) to (%.2f, %.2f) um" $name [llength $cells] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

set station_boxes {}
set station_cells [dict create]
foreach {arm side} $arm_side {
  dict set station_cells ${side}_down [station_cells "g_arm\\\[$arm\\\].u_down_station.*"]
  dict set station_cells ${side}_up [station_cells "g_arm\\\[$arm\\\].u_up_station.*"]
}
dict set station_cells launch [station_cells "u_down_launch.*"]
dict set station_cells hub_in [station_cells "u_up_capture.*"]
dict for {name cells} $station_cells {
  if {[llength $cells] == 0} {
    utl::error FLW 952 "Station $name has no registers"
  }
}

# Down stations stand in the corner against their arm's mouth, as near the
# middle of the arm as the corner's macros allow. The SE mouth is the line
# x = corner_x below the notch and the NW mouth the line y = corner_y. Their
# boxes are twice as long along the mouth as across it: the inputs come in
# from the hub on one long side and the outputs leave across the mouth on the
# other, where square boxes crowded the global route at their edges.
lassign [box_size [dict get $station_cells se_down] 0.5] width height
lassign [dict get $extents se] ax0 ay0 ax1 ay1
set se_down [slide_box [expr {$corner_x - $width}] [expr {($ay0 + $ay1) / 2 - $height / 2}] $width $height 0 [expr {-$row_height}]]
hold_station se_down [dict get $station_cells se_down] $se_down

lassign [box_size [dict get $station_cells nw_down] 2.0] width height
lassign [dict get $extents nw] ax0 ay0 ax1 ay1
set nw_down [slide_box [expr {($ax0 + $ax1) / 2 - $width / 2}] [expr {$corner_y - $height}] $width $height $site_width 0]
hold_station nw_down [dict get $station_cells nw_down] $nw_down

# Up stations stand at the same mouths, on the hub side of the down stations.
lassign [box_size [dict get $station_cells se_up]] width height
set se_up [slide_box [expr {$corner_x - $width}] [expr {[lindex $se_down 3] + $station_gap}] $width $height 0 $row_height]
hold_station se_up [dict get $station_cells se_up] $se_up

lassign [box_size [dict get $station_cells nw_up]] width height
set nw_up [slide_box [expr {[lindex $nw_down 2] + $station_gap}] [expr {$corner_y - $height}] $width $height $site_width 0]
hold_station nw_up [dict get $station_cells nw_up] $nw_up

# The hub input register stands between the up stations and the launch
# register between the down stations, each in the free box nearest to that
# point.
proc nearest_box {name first second} {
  lassign [box_size [dict get $::station_cells $name]] width height
  set x [expr {([lindex $first 0] + [lindex $first 2] + [lindex $second 0] + [lindex $second 2]) / 4 - $width / 2}]
  set y [expr {([lindex $first 1] + [lindex $first 3] + [lindex $second 1] + [lindex $second 3]) / 4 - $height / 2}]
  set step [ord::microns_to_dbu 1.0]
  set offsets {}
  for {set i -60} {$i <= 60} {incr i} {
    for {set j -60} {$j <= 60} {incr j} {
      lappend offsets [list [expr {$i * $i + $j * $j}] $i $j]
    }
  }
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset distance i j
    set x0 [snap [expr {$x + $i * $step}] $::site_width]
    set y0 [snap [expr {$y + $j * $step}] $::row_height]
    if {[box_is_free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]} {
      hold_station $name [dict get $::station_cells $name] [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
      return
    }
  }
  utl::error FLW 953 "No free box for station $name within 60 um of its place"
}
nearest_box hub_in $se_up $nw_up
nearest_box launch $se_down $nw_down
