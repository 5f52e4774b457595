# Spare cells, placed and fixed ahead of global placement

set block [ord::get_db_block]
set db [ord::get_db]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
proc um {value} {
  expr {[ord::dbu_to_microns $value]}
}

# cluster mixes
# Every cluster holds the logic mix. The two clusters at the bus side also
# hold the bus mix: a flag with its own reset, a synchronizer and its gates.
# ASAP7 has no 2:1 mux, so AO22 with a spare inverter on the select serves.
set logic_mix {
  NAND2xp5 3 NOR2xp33 3 INVx1 3 NAND3xp33 1 NOR3xp33 1 AOI21xp5 2 OAI21xp5 2
  AOI22xp5 1 AO22x1 1 XOR2xp5 1 BUFx2 1 SDFHx1 2 DFFHQNx1 1 TIEHIx1 1 TIELOx1 1
}
set bus_mix {DFFASRHQNx1 2 DFFHQNx1 2 NAND2xp5 2 NOR2xp33 2}

# At least this many clusters; more are added while a free row lies beyond the
# reach from every spare flip-flop.
set cluster_count 34
set reach [ord::microns_to_dbu 50.0]

# Rows hold the cells in runs of at most this width, centred on the site.
set run_width [ord::microns_to_dbu 6.0]
set gap [expr {2 * $site_width}]

# outline
# The notch is the upper right quarter of a 2H x H box, so both arms end at
# x = H beside the inside corner (H, H/2).
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set corner_x [$die yMax]
set corner_y [expr {[$die yMax] / 2}]
set inset [expr {[$core xMin] - [$die xMin]}]

# Macro box with its halo. The halo is stored in the master's frame and turns
# with the macro.
proc keepout {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lassign {0 0 0 0} left bottom right top
  } else {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  }
  switch [$inst getOrient] {
    R0   { }
    MY   { lassign [list $right $left] left right }
    MX   { lassign [list $top $bottom] bottom top }
    R180 { lassign [list $right $left $top $bottom] left right bottom top }
    default { utl::error FLW 933 "Spare cells: macro [$inst getName] stands in [$inst getOrient]" }
  }
  list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
       [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}

# Edge of a placed macro that its signal pins stand on
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / max($count, 1)}]
  set y [expr {$sum_y / max($count, 1)}]
  set distances [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
                      bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}

# Free span beside one edge of a box, as far as the nearest obstacle over the
# box's own extent or the core edge
proc gap_beside {box edge obstacles core_box} {
  lassign $box x0 y0 x1 y1
  lassign $core_box left bottom right top
  foreach obstacle $obstacles {
    lassign $obstacle a b c d
    switch $edge {
      left   { if {$b < $y1 && $d > $y0 && $c <= $x0} { set left [expr {max($left, $c)}] } }
      right  { if {$b < $y1 && $d > $y0 && $a >= $x1} { set right [expr {min($right, $a)}] } }
      bottom { if {$a < $x1 && $c > $x0 && $d <= $y0} { set bottom [expr {max($bottom, $d)}] } }
      top    { if {$a < $x1 && $c > $x0 && $b >= $y1} { set top [expr {min($top, $b)}] } }
    }
  }
  switch $edge {
    left   { list $left $y0 $x0 $y1 }
    right  { list $x1 $y0 $right $y1 }
    bottom { list $x0 $bottom $x1 $y0 }
    top    { list $x0 $y1 $x1 $top }
  }
}

# Macros by instance name
set weights [dict create]
set banks {}
set features {}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set path [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_column\[(\d+)\]\.u_column\.g_weight\[\d+\]\.} $path -> column]} {
    dict lappend weights $column $inst
  } elseif {[regexp {^u_(act_buf|state_banks)\.g_bank\[\d+\]\.} $path]} {
    lappend banks $inst
  } elseif {[regexp {^u_feat_in\.g_bank\[\d+\]\.} $path]} {
    lappend features $inst
  }
  lappend obstacles [keepout $inst]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $weights] == 0 || [llength $banks] == 0 || [llength $features] == 0} {
  utl::error FLW 934 "Spare cells: found [dict size $weights] columns, [llength $banks] banks and\
    [llength $features] feature SRAMs"
}

# Channels that a group of macros face with their pins, each with the macros'
# extent along it and that of the first macro, the most faced first. A narrow
# channel is known by both its sides, a wide one by the macros' edge alone.
proc faced_channels {macros obstacles core_box run_width} {
  set channels [dict create]
  foreach inst $macros {
    set edge [pin_edge $inst]
    lassign [gap_beside [keepout $inst] $edge $obstacles $core_box] x0 y0 x1 y1
    set side [expr {$edge in {left bottom} ? -1 : 1}]
    if {$edge in {left right}} {
      lassign [list x $x0 $x1 $y0 $y1] axis low high start end
    } else {
      lassign [list y $y0 $y1 $x0 $x1] axis low high start end
    }
    if {$high - $low <= 2 * $run_width} {
      set key [list $axis $low $high]
    } else {
      set key [list $axis [expr {$side > 0 ? $low : $high}] $side]
    }
    set count 0
    set first [list $start $end]
    if {[dict exists $channels $key]} {
      lassign [dict get $channels $key] axis old_low old_high count old_start old_end side old_first
      if {$old_high - $old_low < $high - $low} {
        lassign [list $old_low $old_high] low high
      }
      if {[lindex $old_first 0] < $start} {
        set first $old_first
      }
      set start [expr {min($start, $old_start)}]
      set end [expr {max($end, $old_end)}]
    }
    dict set channels $key [list $axis $low $high [incr count] $start $end $side $first]
  }
  lsort -integer -decreasing -index 3 [dict values $channels]
}

# Point at a fraction of a channel's extent: in its middle when it is narrow,
# one half run from the macros' edge when it is wide
proc channel_point {channel fraction run_width} {
  lassign $channel axis low high count start end side first
  set width [expr {$high - $low}]
  if {$width <= 2 * $run_width} {
    set across [expr {($low + $high) / 2}]
  } elseif {$side > 0} {
    set across [expr {$low + $run_width / 2}]
  } else {
    set across [expr {$high - $run_width / 2}]
  }
  set along [expr {round($start + $fraction * ($end - $start))}]
  if {$axis eq "x"} {
    return [list $across $along]
  }
  list $along $across
}

set sites {}

# AHB-Lite slave and crossings
# Both stand over the AHB-Lite pins on the bottom edge, the crossings in the
# half of their span toward the engine clock pin.
set ahb_x {}
set clock_x ""
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[string match ahb_* [$bterm getName]]} {
      if {[$box yMin] > [$core yMin]} {
        utl::error FLW 935 "Spare cells: AHB-Lite pin [$bterm getName] is not on the bottom edge"
      }
      lappend ahb_x [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$bterm getName] eq "clk"} {
      set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $ahb_x] == 0 || $clock_x eq ""} {
  utl::error FLW 936 "Spare cells: no AHB-Lite pins or no engine clock pin"
}
set ahb_low [tcl::mathfunc::min {*}$ahb_x]
set ahb_high [tcl::mathfunc::max {*}$ahb_x]
set quarter [expr {($ahb_high - $ahb_low) / 4}]
set bus_y [expr {[$core yMin] + $run_width / 2}]
if {abs($clock_x - $ahb_high) < abs($clock_x - $ahb_low)} {
  lappend sites bridge bus [expr {$ahb_low + $quarter}] $bus_y crossings bus [expr {$ahb_high - $quarter}] $bus_y
} else {
  lappend sites bridge bus [expr {$ahb_high - $quarter}] $bus_y crossings bus [expr {$ahb_low + $quarter}] $bus_y
}

# Arms
# The SE arm lies east of x = H and the NW arm above y = H/2, and each spans
# the core across its width.
set arms [dict create]
dict for {column macros} $weights {
  foreach inst $macros {
    lassign [keepout $inst] x0 y0 x1 y1
    if {$x0 >= $corner_x} {
      set arm se
    } elseif {$y0 >= $corner_y} {
      set arm nw
    } else {
      utl::error FLW 937 "Spare cells: weight macro [$inst getName] stands in neither arm"
    }
    dict set column_arm $column $arm
    dict lappend arms $arm [list $x0 $y0 $x1 $y1]
  }
}
set arm_span [dict create \
  se [list [$core yMin] [expr {$corner_y - $inset}]] \
  nw [list $corner_y [$core yMax]]]

# Column register groups: low and high in the channel that the column's
# weight macros face, over the arm's height
foreach column [lsort -integer [dict keys $weights]] {
  set channel [lindex [faced_channels [dict get $weights $column] $obstacles $core_box $run_width] 0]
  set channel [lreplace $channel 4 5 {*}[dict get $arm_span [dict get $column_arm $column]]]
  lappend sites column${column}_low logic {*}[channel_point $channel 0.25 $run_width]
  lappend sites column${column}_high logic {*}[channel_point $channel 0.75 $run_width]
}

# Arm mouths: the span between each arm's nearest stack and x = H
dict for {arm boxes} $arms {
  lassign [dict get $arm_span $arm] low high
  if {$arm eq "se"} {
    set near [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x [expr {($corner_x + $near) / 2}]
  } else {
    set near [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set x [expr {($near + $corner_x - $inset) / 2}]
  }
  lappend sites ${arm}_mouth_low logic $x [expr {$low + ($high - $low) / 4}]
  lappend sites ${arm}_mouth_high logic $x [expr {$high - ($high - $low) / 4}]
}

# Hub groups beside the shared macros: one in each channel that the banks'
# pins face, one beside the feature SRAMs' pins. Each stands level with the
# middle of the first macro's pin edge, half a macro from its clock pin at the
# edge's end, since each SRAM clock wire reaches its pin through the channel.
set index 0
foreach channel [lsort -integer -index 1 [faced_channels $banks $obstacles $core_box $run_width]] {
  set channel [lreplace $channel 4 5 {*}[lindex $channel 7]]
  lappend sites banks_$index logic {*}[channel_point $channel 0.5 $run_width]
  incr index
}
set channel [lindex [faced_channels $features $obstacles $core_box $run_width] 0]
set channel [lreplace $channel 4 5 {*}[lindex $channel 7]]
lappend sites feature logic {*}[channel_point $channel 0.5 $run_width]

# Station regions
# Their rows are closed to other cells. Each box gets a cluster beside the
# side from which its far corners are nearest.
set station_boxes {}
set station_sides {}
foreach region [$block getRegions] {
  if {![string match station_* [$region getName]]} {
    continue
  }
  set number 0
  foreach box [$region getBoundaries] {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend station_boxes [list $x0 $y0 $x1 $y1]
    set name [regsub -all {\W} [$region getName] _]
    if {$number > 0} {
      append name _$number
    }
    incr number
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set middle_x [expr {($x0 + $x1) / 2}]
    set middle_y [expr {($y0 + $y1) / 2}]
    set outside_y [expr {2 * $row_height}]
    set outside_x [expr {$run_width / 2 + $gap}]
    set sides [list \
      [expr {$height + $width / 2}] $middle_x [expr {$y0 - $outside_y}] \
      [expr {$height + $width / 2}] $middle_x [expr {$y1 + $outside_y}] \
      [expr {$width + $height / 2}] [expr {$x0 - $outside_x}] $middle_y \
      [expr {$width + $height / 2}] [expr {$x1 + $outside_x}] $middle_y]
    lappend station_sides $name [lsort -integer -stride 3 -index 0 $sides]
  }
}

# occupied spans of each row: taps, end caps, anything placed before, the
# placement blockages and the station boxes
set taken_boxes $station_boxes
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach cell $taken_boxes {
    lassign $cell x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend taken [list $x0 $x1]
    }
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] $taken]
}

proc span_is_free {taken x0 x1} {
  foreach span $taken {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# Sample points of the free rows, one every 1.08 um along every fourth row.
# Every point is to be within the reach; the sites of new clusters are taken
# from the points off the taken spans with room for a run.
set step [ord::microns_to_dbu 1.08]
set points_x {}
set points_y {}
set candidates {}
foreach entry $rows {
  lassign $entry row x0 y0 x1 taken
  if {(($y0 - [$core yMin]) / $row_height) % 4 != 2} {
    continue
  }
  set y [expr {$y0 + $row_height / 2}]
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    lappend points_x $x
    lappend points_y $y
    if {$x - $run_width / 2 >= $x0 && $x + $run_width / 2 <= $x1
        && [span_is_free $taken [expr {$x - $step}] [expr {$x + $step}]]} {
      lappend candidates [list $x $y]
    }
  }
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Create and place one cluster, tie it off and fix it. It works on the rows
# and totals of the caller and returns the centres of its flip-flops.
proc place_cluster {name kind cx cy} {
  upvar 1 block block db db rows rows logic_mix logic_mix bus_mix bus_mix row_height row_height \
    site_width site_width run_width run_width gap gap total_cells total_cells total_area total_area
  set mix $logic_mix
  if {$kind eq "bus"} {
    set mix [concat $logic_mix $bus_mix]
  }

  # cells of the cluster, flip-flops first so that they sit in the middle row
  set cells {}
  set counts [dict create]
  foreach {short count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      set number [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
      dict set counts $short [expr {$number + 1}]
      set master [$db findMaster ${short}_ASAP7_75t_L]
      if {$master eq "NULL"} {
        utl::error FLW 931 "Spare cells: no master ${short}_ASAP7_75t_L"
      }
      set entry [list spare_${name}_[string tolower $short]_$number $master]
      if {[$master isSequential]} {
        set cells [linsert $cells 0 $entry]
      } else {
        lappend cells $entry
      }
    }
  }

  # rows nearest the site first, each taking one run
  set order [lsort -real -index 0 [lmap entry $rows {
    lassign $entry row x0 y0 x1 taken
    list [expr {abs($y0 + $row_height / 2 - $cy)}] $entry
  }]]
  set start [expr {$cx - $run_width / 2}]
  set start [expr {$start - $start % $site_width}]
  set placed {}
  foreach candidate $order {
    if {[llength $cells] == 0} {
      break
    }
    lassign [lindex $candidate 1] row x0 y0 x1 taken
    set origin_x [lindex [$row getOrigin] 0]
    set left [expr {max($x0, $start)}]
    set left [expr {$left - ($left - $origin_x) % $site_width}]
    set limit [expr {min($x1, $start + $run_width)}]
    set cursor $left
    while {[llength $cells] > 0} {
      lassign [lindex $cells 0] inst_name master
      set width [$master getWidth]
      while {$cursor + $width <= $limit && ![span_is_free $taken $cursor [expr {$cursor + $width}]]} {
        incr cursor $site_width
      }
      if {$cursor + $width > $limit} {
        break
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor $y0
      $inst setPlacementStatus FIRM
      lappend placed $inst
      set cells [lrange $cells 1 end]
      incr cursor [expr {$width + $gap}]
    }
  }
  if {[llength $cells] > 0} {
    utl::error FLW 932 "Spare cells: no room for [llength $cells] cells of cluster $name near\
      ([um $cx], [um $cy])"
  }

  # Inputs are tied low through the cluster's own tie cell, clock pins too,
  # and the active-low set and reset of the bus flags high. Outputs stay open.
  set low [odb::dbNet_create $block spare_${name}_low]
  set high "NULL"
  foreach inst $placed {
    set short [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]
    if {$short eq "TIELOx1"} {
      connect_pin $inst L $low
    } elseif {$short eq "DFFASRHQNx1" && $high eq "NULL"} {
      set high [odb::dbNet_create $block spare_${name}_high]
    }
  }
  set flops {}
  foreach inst $placed {
    set master [$inst getMaster]
    set short [regsub {_ASAP7_75t_L$} [$master getName] {}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$short eq "DFFASRHQNx1" && [$mterm getName] in {SETN RESETN}} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {$short eq "TIEHIx1" && $high ne "NULL"} {
      connect_pin $inst H $high
    }
    $inst setDoNotTouch 1
    if {[$master isSequential]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    incr total_cells
    set total_area [expr {$total_area + [$master getWidth] * [$master getHeight]}]
  }
  $low setDoNotTouch 1
  if {$high ne "NULL"} {
    $high setDoNotTouch 1
  }

  # the rows just used are taken now
  set rows [lmap entry $rows {
    lassign $entry row x0 y0 x1 taken
    foreach inst $placed {
      set cell [$inst getBBox]
      if {[$cell yMin] == $y0} {
        lappend taken [list [$cell xMin] [$cell xMax]]
      }
    }
    list $row $x0 $y0 $x1 $taken
  }]
  puts [format "Spare cells: %-16s %-5s site %7.2f %7.2f, %d cells" $name $kind [um $cx] [um $cy] [llength $placed]]
  return $flops
}

# Distance from every sample point to the nearest of the given flip-flops
proc nearest {distances flops points_x points_y} {
  set result {}
  foreach x $points_x y $points_y distance $distances {
    foreach flop $flops {
      lassign $flop fx fy
      set distance [expr {min($distance, abs($x - $fx) + abs($y - $fy))}]
    }
    lappend result $distance
  }
  return $result
}

proc farthest {distances} {
  set index 0
  set best 0
  set high -1
  foreach distance $distances {
    if {$distance > $high} {
      set high $distance
      set best $index
    }
    incr index
  }
  list $best $high
}

# Candidate nearest to a point
proc snap {x y candidates} {
  set best ""
  set low ""
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$low eq "" || $distance < $low} {
      set low $distance
      set best $candidate
    }
  }
  return $best
}

set total_cells 0
set total_area 0
set distances [lrepeat [llength $points_x] 1e12]
foreach {name kind x y} $sites {
  set distances [nearest $distances [place_cluster $name $kind $x $y] $points_x $points_y]
}
foreach {name sides} $station_sides {
  set chosen [snap {*}[lrange $sides 1 2] $candidates]
  foreach {figure x y} $sides {
    set point [snap $x $y $candidates]
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $run_width} {
      set chosen $point
      break
    }
  }
  lappend sites $name logic {*}$chosen
  set distances [nearest $distances [place_cluster $name logic {*}$chosen] $points_x $points_y]
}

# Free area
# The remaining clusters start where the free rows are farthest from every
# spare flip-flop. Each then moves to the middle of the points that it serves,
# by the Manhattan metric, as long as the greatest distance does not grow.
set free_count [expr {max(0, $cluster_count - [llength $sites] / 4)}]
set free_sites {}
set trial $distances
for {set i 0} {$i < $free_count} {incr i} {
  lassign [farthest $trial] index
  set point [snap [lindex $points_x $index] [lindex $points_y $index] $candidates]
  lappend free_sites $point
  set trial [nearest $trial [list $point] $points_x $points_y]
}
set best [lindex [farthest $trial] 1]
for {set round 0} {$round < 20 && $free_count > 0} {incr round} {
  set bounds [lrepeat $free_count {1e12 -1e12 1e12 -1e12}]
  foreach x $points_x y $points_y distance $distances {
    set owner -1
    set index 0
    foreach site $free_sites {
      lassign $site sx sy
      set to_site [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$to_site < $distance} {
        set distance $to_site
        set owner $index
      }
      incr index
    }
    if {$owner >= 0} {
      lassign [lindex $bounds $owner] u_low u_high v_low v_high
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      lset bounds $owner [list [expr {min($u_low, $u)}] [expr {max($u_high, $u)}] \
                               [expr {min($v_low, $v)}] [expr {max($v_high, $v)}]]
    }
  }
  set moved {}
  foreach site $free_sites bound $bounds {
    lassign $bound u_low u_high v_low v_high
    if {$u_high < $u_low} {
      lappend moved $site
      continue
    }
    set u [expr {($u_low + $u_high) / 2.0}]
    set v [expr {($v_low + $v_high) / 2.0}]
    lappend moved [snap [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}] $candidates]
  }
  set figure [lindex [farthest [nearest $distances $moved $points_x $points_y]] 1]
  if {$figure > $best || $moved eq $free_sites} {
    break
  }
  set best $figure
  set free_sites $moved
}

# Free-area clusters are named by the region they stand in. One more is added
# wherever a free row is still beyond the reach, up to twice the count.
set queue [lsort -integer -index 0 [lsort -integer -index 1 $free_sites]]
set region_counts [dict create]
while {[llength $queue] > 0
       || ([lindex [farthest $distances] 1] > $reach && [llength $sites] / 4 < 2 * $cluster_count)} {
  if {[llength $queue] > 0} {
    set queue [lassign $queue site]
  } else {
    lassign [farthest $distances] index
    set site [snap [lindex $points_x $index] [lindex $points_y $index] $candidates]
  }
  lassign $site x y
  set region [expr {$x >= $corner_x ? "se_arm" : ($y >= $corner_y ? "nw_arm" : "hub")}]
  dict incr region_counts $region
  set name ${region}_[expr {[dict get $region_counts $region] - 1}]
  lappend sites $name logic $x $y
  set distances [nearest $distances [place_cluster $name logic $x $y] $points_x $points_y]
}

global_connect
set dbu [$block getDbUnitsPerMicron]
set farthest_row [um [lindex [farthest $distances] 1]]
puts [format "Spare cells: %d clusters, %d cells, %.2f um2, free rows within %.1f um of a spare flip-flop" \
  [expr {[llength $sites] / 4}] $total_cells [expr {double($total_area) / $dbu / $dbu}] $farthest_row]
if {$farthest_row > [um $reach]} {
  utl::warn FLW 938 "Spare cells: a free row lies $farthest_row um from the nearest spare flip-flop"
}
