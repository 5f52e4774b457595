# Spare cells, placed and fixed ahead of global placement

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# cluster mixes
# Every cluster holds the logic mix. The two clusters at the bus side also
# hold the bus mix: a flag with its own reset, a synchronizer and its gates.
# ASAP7 has no 2:1 mux, so AO22 with a spare inverter on the select serves.
set logic_mix {
  NAND2xp5 3 NOR2xp33 3 INVx1 3 NAND3xp33 1 NOR3xp33 1 AOI21xp5 2 OAI21xp5 2
  AOI22xp5 1 AO22x1 1 XOR2xp5 1 BUFx2 1 SDFHx1 2 DFFHQNx1 1 TIEHIx1 1 TIELOx1 1
}
set bus_mix {DFFASRHQNx1 2 DFFHQNx1 2 NAND2xp5 2 NOR2xp33 2}

# Sites by the data flow, in um: the cluster's centre. The arms get two
# clusters in each logic channel between macro stacks, one low and one high.
set clusters {
  bridge        bus    120.0   5.0
  crossings     bus    155.0   5.0
  sequencer     logic  100.0  40.0
  gate          logic  135.0  30.0
  hub_north     logic  125.0  75.0
  feat_in       logic  175.0  50.0
  stations      logic  175.0  92.0
  corridor_east logic  100.0  92.0
  corridor_mid  logic   62.0  95.0
  corridor_west logic   12.0  95.0
  corridor_se   logic  295.0  90.0
  banks_west    logic   22.0  25.0
  banks_mid     logic   45.0  25.0
  banks_east    logic   68.0  25.0
}
foreach {arm low high xs} {
  nw 118.0 162.0 {27.0 60.0 112.0 145.0 179.0}
  se  24.0  72.0 {200.0 235.5 268.5 320.3 353.2}
} {
  set index 0
  foreach x $xs {
    lappend clusters ${arm}${index}_low logic $x $low ${arm}${index}_high logic $x $high
    incr index
  }
}

# Rows hold the cells in runs of at most this width, centred on the site.
set run_width [ord::microns_to_dbu 6.0]
set gap [expr {2 * $site_width}]

# occupied spans of each row: taps, end caps and anything placed before
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach cell $fixed_boxes {
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
        && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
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

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set total_cells 0
set total_area 0
foreach {name kind x y} $clusters {
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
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
    list [expr {abs($y0 + [[$row getSite] getHeight] / 2 - $cy)}] $entry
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
    utl::error FLW 932 "Spare cells: no room for [llength $cells] cells of cluster $name near ($x, $y)"
  }

  # Inputs are tied low through the cluster's own tie cell, clock pins too,
  # and the active-low set and reset of the bus flags high. Outputs stay open.
  set low [odb::dbNet_create $block spare_${name}_low]
  set high "NULL"
  foreach inst $placed {
    set master [$inst getMaster]
    set short [regsub {_ASAP7_75t_L$} [$master getName] {}]
    if {$short eq "TIELOx1"} {
      connect_pin $inst L $low
    } elseif {$short eq "DFFASRHQNx1"} {
      if {$high eq "NULL"} {
        set high [odb::dbNet_create $block spare_${name}_high]
      }
    }
  }
  foreach inst $placed {
    set short [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]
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
    incr total_cells
    set total_area [expr {$total_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  foreach inst $placed {
    $inst setDoNotTouch 1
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
}

global_connect
set dbu [$block getDbUnitsPerMicron]
puts [format "Spare cells: %d clusters, %d cells, %.2f um2" [expr {[llength $clusters] / 4}] $total_cells \
  [expr {double($total_area) / $dbu / $dbu}]]
