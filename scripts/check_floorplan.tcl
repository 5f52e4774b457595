# Floorplan and scan check of a placed layout against the block's plan
# Usage: CHECK_DEF=PLACED.def PLATFORM_DIR=... openroad -exit -no_init scripts/check_floorplan.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)

# Bounds. Utilization is cell area (taps, buffers and clock cells, no fill)
# over the L less macros and halos. The outline is sized for 62% of the routed
# layout, and the clock trees and hold buffers add about 12% to the placed
# cell area (route-3: 13,389 um2 placed, 15,015 um2 routed), so a placed
# layout sits near 55%.
set utilization_low  50.0
set utilization_high 62.0
set region_spread    12.0
set region_high      75.0
set pin_halo_least   3.0
set side_halo_least  1.0
set chain_count      16
set top_signal_layer M7

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "PASS $message"
}

if {$def_file eq "" || ![file exists $def_file]} {
  fail "no placed DEF: '$def_file'"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  ord::dbu_to_microns $value
}
proc path_of {inst} {
  string map {\\ {} / .} [$inst getName]
}

# Outline: the L, bounding box 2H x H less its upper right quarter
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set corner_x [expr {$width / 2.0}]
set corner_y [expr {$height / 2.0}]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [um [$point getX]] [um [$point getY]]]
}
set expected [list [list 0.0 0.0] [list $width 0.0] [list $width $corner_y] \
  [list $corner_x $corner_y] [list $corner_x $height] [list 0.0 $height]]
set sorted_outline [lsort -unique [lmap point $outline {format "%.3f %.3f" {*}$point}]]
set sorted_expected [lsort [lmap point $expected {format "%.3f %.3f" {*}$point}]]
if {abs($width - 2.0 * $height) > 0.001 || $sorted_outline ne $sorted_expected} {
  fail "outline: die is not the L of a 2H x H box less its upper right quarter: $outline"
} else {
  pass "outline: L with H = $height um"
}

# Flow settings: no signal layer above M7
set config [open $root/flow/config.mk]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> max_layer]} {
  fail "settings: MAX_ROUTING_LAYER is not set in flow/config.mk"
} elseif {[[$tech findLayer $max_layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fail "settings: MAX_ROUTING_LAYER $max_layer is above $top_signal_layer"
} else {
  pass "settings: signals routed up to $max_layer"
}

# Area of a union of rectangles {x0 y0 x1 y1}, clipped to a window
proc union_area {boxes window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Macros with their halos, as the DEF states them
set stream [open $def_file]
set def_text [read $stream]
close $stream
regexp -line {^UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units
foreach {match name left bottom right top} [regexp -all -line -inline {^\s*- (\S+) \S+ .*\+ HALO (\d+) (\d+) (\d+) (\d+)} $def_text] {
  set def_halos([string map {\\ {}} $name]) [lmap value [list $left $bottom $right $top] {expr {double($value) / $def_units}}]
}
unset def_text
set macros {}
set halo_boxes {}
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$master getType] eq "BLOCK"} {
    # DEF gives a halo from the master's edges (pins on its left edge), so
    # turn it with the macro.
    set name [path_of $inst]
    if {![info exists def_halos($name)]} {
      fail "halo: $name has none"
      set offsets {0 0 0 0}
    } else {
      lassign $def_halos($name) left bottom right top
      if {[$inst getOrient] eq "MY"} {
        set offsets [list $right $bottom $left $top]
      } else {
        set offsets [list $left $bottom $right $top]
      }
    }
    lappend macros [list $inst $rect $offsets]
    lassign $rect x0 y0 x1 y1
    lassign $offsets left bottom right top
    lappend halo_boxes [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend cell_boxes [list $inst $rect [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
}
puts "Macros: [llength $macros], cells: [llength $cell_boxes]"

# cells by 10 um bins, for the searches below
set bin 10.0
foreach cell $cell_boxes {
  lassign [lindex $cell 1] x0 y0 x1 y1
  lappend bins([expr {int($x0 / $bin)}],[expr {int($y0 / $bin)}]) $cell
}
proc cells_near {box} {
  global bin bins
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i [expr {int($x0 / $bin) - 1}]} {$i <= int($x1 / $bin)} {incr i} {
    for {set j [expr {int($y0 / $bin) - 1}]} {$j <= int($y1 / $bin)} {incr j} {
      if {[info exists bins($i,$j)]} {
        lappend found {*}$bins($i,$j)
      }
    }
  }
  return $found
}

# Utilization overall and by region
set regions [dict create \
  north_west [list 0.0 $corner_y $corner_x $height] \
  south_west [list 0.0 0.0 $corner_x $corner_y] \
  south_east [list $corner_x 0.0 $width $corner_y]]
set total_free 0.0
set total_cells 0.0
set region_figures {}
dict for {region window} $regions {
  lassign $window wx0 wy0 wx1 wy1
  set free [expr {($wx1 - $wx0) * ($wy1 - $wy0) - [union_area $halo_boxes $window]}]
  set area 0.0
  foreach cell $cell_boxes {
    lassign [lindex $cell 1] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    if {$cx >= $wx0 && $cx < $wx1 && $cy >= $wy0 && $cy < $wy1} {
      set area [expr {$area + [lindex $cell 2]}]
    }
  }
  set total_free [expr {$total_free + $free}]
  set total_cells [expr {$total_cells + $area}]
  lappend region_figures $region [expr {100.0 * $area / $free}] $area $free
}
set overall [expr {100.0 * $total_cells / $total_free}]
puts [format "Utilization: %.1f%% (cells %.0f um2, free %.0f um2)" $overall $total_cells $total_free]
if {$overall < $utilization_low || $overall > $utilization_high} {
  fail [format "utilization %.1f%% outside %.0f..%.0f%%" $overall $utilization_low $utilization_high]
} else {
  pass [format "utilization %.1f%%" $overall]
}
foreach {region figure area free} $region_figures {
  set line [format "region %s %.1f%% (cells %.0f um2, free %.0f um2)" $region $figure $area $free]
  if {abs($figure - $overall) > $region_spread || $figure > $region_high} {
    fail "$line, more than $region_spread points off the whole or over $region_high%"
  } else {
    pass $line
  }
}

# Halos: wide on the pin edge, not entered by other macros at the sides, nor by
# any cell but taps.
foreach macro $macros {
  lassign $macro inst rect offsets
  lassign $rect x0 y0 x1 y1
  lassign $offsets left bottom right top
  set orient [$inst getOrient]
  set name [path_of $inst]
  if {$orient ni {R0 MY}} {
    fail "orientation: $name is $orient, not R0 or MY"
    continue
  }
  set pin_side [expr {$orient eq "R0" ? "left" : "right"}]
  set pin_halo [expr {$orient eq "R0" ? $left : $right}]
  set back_halo [expr {$orient eq "R0" ? $right : $left}]
  if {$pin_halo < $pin_halo_least || $back_halo < $side_halo_least} {
    fail "halo: $name has $pin_halo um on its pin edge and $back_halo um behind"
  }
  set sides [list [list [expr {$x0 - $left}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $right}] $y1]]
  foreach other $macros {
    set other_inst [lindex $other 0]
    if {$other_inst eq $inst} {
      continue
    }
    foreach side $sides {
      if {[union_area [list [lindex $other 1]] $side] > 0.0} {
        fail "halo: [path_of $other_inst] lies in the side halo of $name"
      }
    }
  }
  set halo_box [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
  lassign $halo_box hx0 hy0 hx1 hy1
  foreach cell [cells_near $halo_box] {
    lassign [lindex $cell 1] cx0 cy0 cx1 cy1
    if {$cx1 <= $hx0 || $cx0 >= $hx1 || $cy1 <= $hy0 || $cy0 >= $hy1} {
      continue
    }
    set cell_inst [lindex $cell 0]
    if {![string match TAPCELL* [[$cell_inst getMaster] getName]]} {
      fail "halo: cell [path_of $cell_inst] lies in the halo of $name"
    }
  }
}

# Orientation: pins face the macro's own logic, that is, most of the cells on
# the nets of its signal pins lie on the pin side of it.
# The clock and other wide nets (over 32 pins) say nothing of where it is.
set pin_sides {100}
foreach macro $macros {
  lassign $macro inst rect offsets
  lassign $rect x0 y0 x1 y1
  set name [path_of $inst]
  set orient [$inst getOrient]
  set count 0
  set front 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] getType] eq "BLOCK"} {
        continue
      }
      set box [$cell getBBox]
      set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      incr count
      if {($orient eq "R0" && $cx < $x0) || ($orient eq "MY" && $cx > $x1)} {
        incr front
      }
    }
  }
  if {$count == 0} {
    fail "pins: no cell is wired to $name"
    continue
  }
  if {2 * $front <= $count} {
    fail "pins: $name ($orient) faces away from its logic: $front of $count wired cells on the pin side"
  } else {
    lappend pin_sides [expr {100 * $front / $count}]
  }
}
pass "macros: [llength $macros] checked for orientation, halos and pin side (wired cells on the pin side: [tcl::mathfunc::min {*}$pin_sides]% at least)"

# Pins on their edges
proc on_edge {rect edge} {
  global width height corner_x corner_y
  lassign $rect x0 y0 x1 y1
  set e 0.002
  # Pins on the notch stop short of its edge, which the router reads as an
  # obstruction, so they may sit up to 0.1 um inside it.
  set inset 0.1
  switch $edge {
    feature { return [expr {$x1 <= $corner_x + $e && $corner_x - $x1 < $inset && $y0 >= $corner_y - $e && $y1 <= $height + $e}] }
    gain    { return [expr {$y1 <= $corner_y + $e && $corner_y - $y1 < $inset && $x0 >= $corner_x - $e && $x1 <= $width + $e}] }
    bottom  { return [expr {abs($y0) < $e && $x0 >= -$e && $x1 <= $width + $e}] }
    left    { return [expr {abs($x0) < $e && $y0 >= -$e && $y1 <= $height + $e}] }
  }
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match feat_* $name]} {
    set edge feature
  } elseif {[string match gain_* $name]} {
    set edge gain
  } elseif {[string match scan_* $name]} {
    set edge left
  } elseif {[string match ahb_* $name] || $name in {clk rst_n hclk hresetn}} {
    set edge bottom
  } else {
    fail "pins: port $name has no edge in the plan"
    continue
  }
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      if {![on_edge $rect $edge]} {
        fail "pins: $name at $rect is off the $edge edge"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pins: $name is on [[$box getTechLayer] getName], above $top_signal_layer"
      }
    }
  }
  if {$shapes == 0} {
    fail "pins: $name is not placed"
  }
  incr pin_count
}
pass "pins: $pin_count ports checked"

# Signal wires up to M7 only
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
if {$high_wires > 0} {
  fail "layers: $high_wires signal wire shapes above $top_signal_layer"
} else {
  pass "layers: no signal wire above $top_signal_layer"
}

# Supply straps on M8 and M9 in every region, for both nets
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fail "supply: no net $supply"
    continue
  }
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict lappend straps $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $straps $layer]} {
      fail "supply: $supply has no straps on $layer"
      continue
    }
    dict for {region window} $regions {
      if {[union_area [dict get $straps $layer] $window] <= 0.0} {
        fail "supply: $supply has no $layer strap over region $region"
      }
    }
  }
  dict for {layer boxes} $straps {
    if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M9] getRoutingLevel]} {
      fail "supply: $supply has straps on $layer"
    }
  }
}
pass "supply: straps on M8 and M9 checked"

# Scan: chains from scan_in[i] to scan_out[i], read from the wiring
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs and chain ends reached from a net through repeaters
proc scan_sinks {net depth} {
  set sinks {}
  set ends {}
  if {$net eq "NULL" || $depth > 20} {
    return [list $sinks $ends]
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ends [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    } elseif {[is_repeater $inst]} {
      lassign [scan_sinks [repeater_output $inst] [expr {$depth + 1}]] more_sinks more_ends
      lappend sinks {*}$more_sinks
      lappend ends {*}$more_ends
    }
  }
  return [list $sinks $ends]
}

proc clock_of {net depth} {
  if {$net eq "NULL" || $depth > 40} {
    return unknown
  }
  if {[info exists ::clock_cache($net)]} {
    return $::clock_cache($net)
  }
  set ::clock_cache($net) [clock_trace $net $depth]
  return $::clock_cache($net)
}

proc clock_trace {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [clock_of [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [clock_of [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return unknown
}

proc enable_source {net depth} {
  if {$net eq "NULL" || $depth > 20} {
    return unknown
  }
  if {[info exists ::enable_cache($net)]} {
    return $::enable_cache($net)
  }
  set ::enable_cache($net) [enable_trace $net $depth]
  return $::enable_cache($net)
}

proc enable_trace {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        return [$inst getName]
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [enable_source [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return unknown
}

# Synchronizer flip-flops: reset synchronizers and every hnr_sync instance of the RTL
set sync_names {}
foreach source [glob -nocomplain -directory $root/rtl *.sv] {
  set stream [open $source]
  set text [read $stream]
  close $stream
  foreach {match instance} [regexp -all -inline {\mhnr_sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $instance
  }
}
set sync_pattern "(^|\[./\])(u_reset_\\w+|[join [lsort -unique $sync_names] |])\[./\]"
if {[llength $sync_names] == 0} {
  fail "scan: no hnr_sync instance found in the RTL"
}

set scan_flops 0
set other_flops 0
set spare_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    incr gates
    set source [enable_source [[$inst findITerm SE] getNet] 0]
    if {$source ne "scan_en"} {
      fail "scan: test enable of clock gate [path_of $inst] comes from $source"
    }
    continue
  }
  if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
    if {[regexp $sync_pattern [path_of $inst]]} {
      fail "scan: synchronizer flip-flop [path_of $inst] is a scan flip-flop"
    }
    set source [enable_source [[$inst findITerm SE] getNet] 0]
    if {$source ne "scan_en"} {
      fail "scan: SE of [path_of $inst] comes from $source"
    }
  } else {
    incr other_flops
    if {![regexp $sync_pattern [path_of $inst]]} {
      fail "scan: functional flip-flop [path_of $inst] ([$master getName]) is not a scan flip-flop"
    }
  }
}

set chained 0
set clocks_seen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "scan: no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set members 0
  set clocks {}
  set finished 0
  while {$members <= $scan_flops} {
    lassign [scan_sinks $net 0] sinks ends
    if {[llength $sinks] == 0 && [llength $ends] == 1 && [lindex $ends 0] eq "scan_out\[$chain\]"} {
      set finished 1
      break
    }
    if {[llength $sinks] != 1 || [llength $ends] > 0} {
      fail "scan: chain $chain forks or ends early after $members flip-flops (next [llength $sinks], ends $ends)"
      break
    }
    set flop [lindex $sinks 0]
    incr members
    lappend clocks [clock_of [[$flop findITerm CLK] getNet] 0]
    set net [[$flop findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {!$finished} {
    fail "scan: chain $chain does not reach scan_out\[$chain\]"
  } elseif {$members == 0} {
    fail "scan: chain $chain is empty"
  } elseif {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk hclk}} {
    fail "scan: chain $chain mixes or lacks clocks: $clocks"
  } else {
    puts "Chain $chain: $members flip-flops on $clocks"
  }
  incr chained $members
}
if {$chained != $scan_flops} {
  fail "scan: $chained flip-flops in chains, $scan_flops scan flip-flops in the design"
} else {
  pass "scan: $chain_count chains, $chained flip-flops, $other_flops synchronizer flip-flops and $spare_flops spare flip-flops outside, $gates clock gates on scan_en"
}

# Bus stations: each register group in its own region, the arm stations
# against their mouths in the corner
set mouth_x [um [expr {[[$block getDieArea] yMax]}]]
set mouth_y [expr {$mouth_x / 2}]
set station_patterns {
  launch u_down_launch.*
  hub_in u_up_capture.*
  se_down {g_arm\[0\].u_down_station.*}
  se_up {g_arm\[0\].u_up_station.*}
  nw_down {g_arm\[1\].u_down_station.*}
  nw_up {g_arm\[1\].u_up_station.*}
}
foreach {station pattern} $station_patterns {
  set region [$block findRegion station_$station]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    fail "stations: no region station_$station with one box"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set flops 0
  set outside {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [path_of $inst]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr flops
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      lappend outside [path_of $inst]
    }
  }
  set group [$block findGroup station_$station]
  set strangers {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMax] || [$cell xMax] <= [$box xMin] || [$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin]} {
      continue
    }
    if {[$inst getGroup] ne "NULL" && $group ne "NULL" && [[$inst getGroup] getName] eq [$group getName]} {
      continue
    }
    if {[string match TAPCELL* [[$inst getMaster] getName]] || [[$inst getMaster] isEndCap]} {
      continue
    }
    lappend strangers [path_of $inst]
  }
  set where ""
  if {[llength $strangers] > 0} {
    set where "entered by [llength $strangers] cells of no station, such as [lindex $strangers 0]"
  } elseif {$x1 > $mouth_x + 0.01 || $y1 > $mouth_y + 0.01} {
    set where "outside the corner"
  } elseif {[string match se_* $station] && $x1 < $mouth_x - 1.0} {
    set where "[format %.1f [expr {$mouth_x - $x1}]] um from the SE mouth"
  } elseif {[string match nw_* $station] && $y1 < $mouth_y - 1.0} {
    set where "[format %.1f [expr {$mouth_y - $y1}]] um from the NW mouth"
  }
  if {$flops == 0} {
    fail "stations: no flip-flop matches $pattern"
  } elseif {[llength $outside] > 0} {
    fail "stations: [llength $outside] of $station's $flops flip-flops lie outside its region, such as [lindex $outside 0]"
  } elseif {$where ne ""} {
    fail "stations: $station's region is $where"
  } else {
    pass [format "stations: %s, %d flip-flops in (%.1f, %.1f) to (%.1f, %.1f)" $station $flops $x0 $y0 $x1 $y1]
  }
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
