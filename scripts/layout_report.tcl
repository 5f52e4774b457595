# Cell count, utilization, threshold voltage mix and clock figures of the routed layout

set step [expr {[info exists ::env(REPORT_STEP)] ? $::env(REPORT_STEP) : "session"}]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e15}
}

proc read_file {name} {
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

# Merge: one report from the parts of every session, in a fixed order. Each
# part line is "section<tab>text"; a session that did not finish leaves no
# "done" line, and its part fails the report.
if {$step eq "merge"} {
  set report_name $::env(REPORT_FILE)
  set parts $::env(REPORT_PARTS)
  set sections {
    sources   "Inputs"
    cells     "Placed cells"
    area      "Utilization of the free area"
    spares    "Spare cells"
    vt        "Threshold voltage mix"
    latency   "Clock latency and skew"
    slew      "Clock network slew"
    limits    "Clock slew limits"
  }
  set headers [dict create \
    cells   [format "%-34s %9s %9s" kind count area_um2] \
    area    [format "%-10s %10s %10s %8s %10s %8s" region cells_um2 core_um2 core_pct die_um2 die_pct] \
    spares  [format "%-16s %6s %6s %9s" cluster cells flops area_um2] \
    vt      [format "%-6s %9s %7s %10s %7s" flavor cells cell_pct area_um2 area_pct] \
    latency [format "%-6s %-5s %-5s %6s %6s %8s %8s %8s %8s %8s %8s" mode corner clock sinks macros reg_min reg_max \
      reg_skew mac_min mac_max skew_ps] \
    slew    [format "%-6s %-5s %-5s %-9s %6s %8s  %s" mode corner clock pins count worst_ps "worst pin"]]
  set rows [dict create]
  foreach part $parts {
    if {![file exists $part]} {
      fail "no part [file tail $part]: its session did not run"
      continue
    }
    set done 0
    foreach line [split [read_file $part] \n] {
      if {$line eq ""} {
        continue
      }
      set tab [string first \t $line]
      if {$tab < 0} {
        fail "[file tail $part]: unparsed line '$line'"
        continue
      }
      set section [string range $line 0 [expr {$tab - 1}]]
      set text [string range $line [expr {$tab + 1}] end]
      switch -- $section {
        done {
          set done 1
        }
        fail {
          fail "[file tail $part]: $text"
        }
        default {
          if {![dict exists $sections $section]} {
            fail "[file tail $part]: unknown section '$section'"
          } else {
            dict lappend rows $section $text
          }
        }
      }
    }
    if {!$done} {
      fail "[file tail $part]: the session ended early"
    }
  }

  # Every section, and both clocks of every mode and corner
  dict for {section title} $sections {
    if {![dict exists $rows $section]} {
      fail "report section '$title' is empty"
    }
  }
  foreach mode $::env(REPORT_MODES) {
    foreach corner {slow fast} {
      foreach clock {clk hclk} {
        foreach section {latency slew limits} {
          set pattern [format "^%-6s %-5s %-5s " $mode $corner $clock]
          set found 0
          if {[dict exists $rows $section]} {
            foreach row [dict get $rows $section] {
              if {[regexp -- $pattern $row]} {
                set found 1
              }
            }
          }
          if {!$found} {
            fail "no $section row for $clock in mode $mode at the $corner corner"
          }
        }
      }
    }
  }

  set stream [open $report_name w]
  dict for {section title} $sections {
    puts $stream "## $title"
    if {[dict exists $headers $section]} {
      puts $stream [dict get $headers $section]
    }
    if {[dict exists $rows $section]} {
      puts $stream [join [dict get $rows $section] \n]
    }
    puts $stream ""
  }
  puts $stream "## Result"
  foreach message $failures {
    puts $stream "FAIL $message"
  }
  if {[llength $failures] > 0} {
    puts $stream "LAYOUT REPORT FAIL: [llength $failures] failures"
  } else {
    puts $stream "LAYOUT REPORT PASS"
  }
  close $stream
  puts [read_file $report_name]
  exit [expr {[llength $failures] > 0}]
}

# Session: one corner and one mode on the routed database
set platform $::env(PLATFORM_DIR)
set database $::env(REPORT_DB)
set sdc_file $::env(REPORT_SDC)
set spef_file $::env(REPORT_SPEF)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set part_name $::env(REPORT_PART)
set layout_figures [expr {[info exists ::env(REPORT_LAYOUT)] && $::env(REPORT_LAYOUT) eq "1"}]
set_thread_count [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : 1}]

set part [open $part_name w]
proc row {section text} {
  puts $::part "$section\t$text"
  flush $::part
}
proc part_fail {message} {
  fail $message
  row fail $message
}
proc finish {} {
  close $::part
  exit [expr {[llength $::failures] > 0}]
}

foreach {what name} [list database $database SDC $sdc_file SPEF $spef_file] {
  if {$name eq "" || ![file isfile $name]} {
    part_fail "no $what file '$name'"
  }
}
if {$corner ni {slow fast}} {
  part_fail "corner '$corner' is neither slow nor fast"
}
if {[llength $failures] > 0} {
  finish
}

# Libraries of this corner only. With both corners in one session the fast
# view gets slow delays, so every session loads exactly one.
set corner_code [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavor {LVT SLVT} {
  foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner_code}_nldm_2*.lib*] {
    lappend libraries $lib
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib [lsort $libraries] {
  read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::micron}
}

# The SDC's clock-path slew limits, caught as the SDC sets them
set clock_limits [dict create]
rename set_max_transition ::report_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value ""
    set objects {}
    foreach arg $args {
      if {[string match -* $arg]} {
        continue
      }
      if {$value eq ""} {
        set value $arg
      } else {
        lappend objects {*}$arg
      }
    }
    foreach object $objects {
      if {[catch {get_name $object} name]} {
        set name $object
      }
      dict set ::clock_limits $name $value
    }
  }
  uplevel 1 [list ::report_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_max_transition {}
rename ::report_set_max_transition set_max_transition
read_spef $spef_file

set source [file normalize $database]
set timing_source "$source, [file tail $sdc_file], [file tail $spef_file]"

# Every cell must have a timing view at this corner
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unlinked $master
  }
}
if {[llength $unlinked] > 0} {
  part_fail "no $corner Liberty for [join $unlinked {, }]"
}

# Layout figures, once: they do not change with corner or mode
if {$layout_figures} {
  row sources "database $source"
  row sources "flow SDC $::env(REPORT_FLOW_SDC)"

  set die [$block getDieArea]
  set half_x [um [expr {[$die xMax] / 2}]]
  set half_y [um [expr {[$die yMax] / 2}]]
  set width [um [$die xMax]]
  set height [um [$die yMax]]
  proc region {x y} {
    if {$x >= $::half_x} {
      return [expr {$y >= $::half_y ? "notch" : "se"}]
    }
    return [expr {$y >= $::half_y ? "nw" : "corner"}]
  }
  set windows [dict create \
    nw     [list 0.0 $half_y $half_x $height] \
    corner [list 0.0 0.0 $half_x $half_y] \
    se     [list $half_x 0.0 $width $half_y]]

  # Cells by kind. Fill, taps and decap are physical only.
  set counts [dict create logic 0 spare 0 fill 0 tap 0 decap 0 macro 0 unplaced 0]
  set areas [dict create logic 0.0 spare 0.0 fill 0.0 tap 0.0 decap 0.0 macro 0.0]
  set registers {}
  set spare_flops {}
  set spares_in_use 0
  set spare_clusters [dict create]
  set flavors [dict create]
  set flavor_area [dict create]
  set region_area [dict create nw 0.0 corner 0.0 se 0.0 notch 0.0]
  set halo_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
      dict incr counts unplaced
      continue
    }
    if {$type eq "BLOCK"} {
      set kind macro
    } elseif {[string match FILLER* $name] || $type eq "CORE_SPACER"} {
      set kind fill
    } elseif {[string match TAPCELL* $name] || $type eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[string match DECAP* $name]} {
      set kind decap
    } elseif {[string match spare_* [$inst getName]]} {
      set kind spare
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]

    if {$kind eq "logic"} {
      if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> code]} {
        part_fail "no threshold voltage in master $name"
        set code unknown
      }
      set flavor [dict get {SL SLVT L LVT R RVT SRAM SRAM unknown unknown} $code]
      dict incr flavors $flavor
      dict set flavor_area $flavor [expr {([dict exists $flavor_area $flavor] ? [dict get $flavor_area $flavor] : 0.0) + $area}]
    }
    set register [expr {[$master isSequential] && ![string match ICG* $name]}]

    # Spares by cluster: the name is spare_CLUSTER_CELL_N.
    if {$kind eq "spare"} {
      if {![regexp {^spare_(\w+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster]} {
        part_fail "spare [$inst getName] does not follow spare_CLUSTER_CELL_N"
        set cluster unknown
      }
      if {![dict exists $spare_clusters $cluster]} {
        dict set spare_clusters $cluster {0 0 0.0 0}
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        part_fail "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
      }
      # A spare that a metal change has taken into use drives a net or has an
      # input off its cluster's ties. It must then have every input connected.
      set ties [list spare_${cluster}_low spare_${cluster}_high]
      set in_use 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match TIE* $name] && (([$iterm isOutputSignal] && $net ne "NULL")
            || ([$iterm isInputSignal] && $net ne "NULL" && [$net getName] ni $ties))} {
          set in_use 1
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$in_use} {
          if {[$iterm isInputSignal] && $net eq "NULL"} {
            part_fail "spare input [$inst getName]/$pin is open although the spare is in use"
          }
          continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* $name]} {
          part_fail "spare [$inst getName] drives net [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni $ties)} {
          part_fail "spare input [$inst getName]/$pin is not tied in its cluster"
        }
      }
      lassign [dict get $spare_clusters $cluster] cluster_cells cluster_flops cluster_area cluster_used
      dict set spare_clusters $cluster [list [incr cluster_cells] [expr {$cluster_flops + $register}] \
        [expr {$cluster_area + $area}] [expr {$cluster_used + $in_use}]]
      if {$in_use} {
        incr spares_in_use
        set register 0
      }
    }

    # Utilization counts cells, spares, taps and buffers by their centre, fill
    # and decap not.
    set box [$inst getBBox]
    set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {$register && $kind eq "spare"} {
      lappend spare_flops $centre
    } elseif {$register && $kind eq "logic"} {
      lappend registers [list [$inst getName] {*}$centre]
    }
    if {$kind in {logic spare tap}} {
      set where [region {*}$centre]
      dict set region_area $where [expr {[dict get $region_area $where] + $area}]
    }

    # Halos are stored in the master's frame (pins on its left edge) and turn
    # with the macro.
    if {$kind eq "macro"} {
      set halo [$inst getHalo]
      if {$halo eq "NULL"} {
        part_fail "macro [$inst getName] has no halo"
        set offsets {0 0 0 0}
      } else {
        set offsets [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {um $value}]
      }
      lassign $offsets left bottom right top
      switch [$inst getOrient] {
        R0   { }
        MY   { lassign [list $right $left] left right }
        MX   { lassign [list $top $bottom] bottom top }
        R180 { lassign [list $right $left $top $bottom] left right bottom top }
        default { part_fail "macro [$inst getName] stands in [$inst getOrient], which the halo rule does not cover" }
      }
      lappend halo_boxes [list [expr {[um [$box xMin]] - $left}] [expr {[um [$box yMin]] - $bottom}] \
        [expr {[um [$box xMax]] + $right}] [expr {[um [$box yMax]] + $top}]]
    }
  }

  set estimate 82000
  set logic [dict get $counts logic]
  set standard [expr {$logic + [dict get $counts spare] + [dict get $counts fill] + [dict get $counts tap] \
    + [dict get $counts decap]}]
  set standard_area [expr {[dict get $areas logic] + [dict get $areas spare] + [dict get $areas fill] \
    + [dict get $areas tap] + [dict get $areas decap]}]
  foreach {label count area} [list \
    "logic (no spare, fill, tap, decap)" $logic [dict get $areas logic] \
    "spare" [dict get $counts spare] [dict get $areas spare] \
    "fill" [dict get $counts fill] [dict get $areas fill] \
    "tap" [dict get $counts tap] [dict get $areas tap] \
    "decap" [dict get $counts decap] [dict get $areas decap] \
    "all standard cells" $standard $standard_area \
    "macros" [dict get $counts macro] [dict get $areas macro] \
    "unplaced" [dict get $counts unplaced] 0.0] {
    row cells [format "%-34s %9d %9.1f | %s" $label $count $area $source]
  }
  if {$logic == 0} {
    part_fail "no placed standard cells"
  }
  row cells [format "%-34s %9d %8.1f%% | %s" "logic against the estimate" $estimate \
    [expr {100.0 * ($logic - $estimate) / $estimate}] $source]

  # Spares by cluster, and the greatest Manhattan distance from a register to
  # the nearest spare flip-flop, against the reach that the specification
  # derives for an unbuffered connection at the slow corner
  set reach [expr {[info exists ::env(REPORT_SPARE_REACH)] ? $::env(REPORT_SPARE_REACH) : 50.0}]
  dict for {cluster figures} $spare_clusters {
    lassign $figures cluster_cells cluster_flops cluster_area cluster_used
    set used [expr {$cluster_used > 0 ? ", $cluster_used in use" : ""}]
    row spares [format "%-16s %6d %6d %9.2f | %s%s" $cluster $cluster_cells $cluster_flops $cluster_area $source $used]
  }
  row spares [format "%-16s %6d %6d %9.2f | %d clusters, %.2f%% of the logic cells, %d in use, %d idle flip-flops | %s" \
    all [dict get $counts spare] [llength $spare_flops] [dict get $areas spare] [dict size $spare_clusters] \
    [expr {100.0 * [dict get $counts spare] / max($logic, 1)}] $spares_in_use [llength $spare_flops] $source]
  if {[llength $spare_flops] == 0 || [llength $registers] == 0} {
    part_fail "no spare flip-flops or no registers to measure the spare reach"
  } else {
    set farthest {"" 0.0 0.0 -1.0}
    foreach register $registers {
      lassign $register register_name x y
      set nearest 1e9
      foreach spare $spare_flops {
        lassign $spare sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > [lindex $farthest 3]} {
        set farthest [list $register_name $x $y $nearest]
      }
    }
    lassign $farthest register_name x y nearest
    set verdict [expr {$nearest <= $reach ? "met" : "missed"}]
    row spares [format "greatest distance from a register to a spare flip-flop %.1f um (%s at %.1f %.1f), reach %s um: %s | %s" \
      $nearest $register_name $x $y $reach $verdict $source]
    if {$nearest > $reach} {
      part_fail [format "register %s lies %.1f um from the nearest spare flip-flop, over the reach of %s um" \
        $register_name $nearest $reach]
    }
  }

  # Area of a union of rectangles {x0 y0 x1 y1} inside a window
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
    if {[llength $clipped] == 0} {
      return 0.0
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

  # Free area two ways: the rows of the core less the macros and halos, and
  # the L of the die less the macros and halos (the specification's sizing).
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]
  if {[llength $rows] == 0} {
    part_fail "the database has no rows"
  }
  set core_free [dict create]
  set die_free [dict create]
  dict for {where window} $windows {
    lassign $window wx0 wy0 wx1 wy1
    set free 0.0
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      set x0 [expr {max($x0, $wx0)}]
      set y0 [expr {max($y0, $wy0)}]
      set x1 [expr {min($x1, $wx1)}]
      set y1 [expr {min($y1, $wy1)}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set strip [list $x0 $y0 $x1 $y1]
      set free [expr {$free + ($x1 - $x0) * ($y1 - $y0) - [union_area $halo_boxes $strip]}]
    }
    dict set core_free $where $free
    dict set die_free $where [expr {($wx1 - $wx0) * ($wy1 - $wy0) - [union_area $halo_boxes $window]}]
  }
  set total_cells 0.0
  set total_core 0.0
  set total_die 0.0
  foreach {where label} {nw "NW arm" corner "SW corner" se "SE arm"} {
    set cells [dict get $region_area $where]
    set core [dict get $core_free $where]
    set die_area [dict get $die_free $where]
    set total_cells [expr {$total_cells + $cells}]
    set total_core [expr {$total_core + $core}]
    set total_die [expr {$total_die + $die_area}]
    if {$core <= 0.0 || $die_area <= 0.0} {
      part_fail "region $label has no free area"
      continue
    }
    row area [format "%-10s %10.1f %10.1f %7.1f%% %10.1f %7.1f%% | %s" [string map {" " _} $label] $cells $core \
      [expr {100.0 * $cells / $core}] $die_area [expr {100.0 * $cells / $die_area}] $source]
  }
  if {$total_core > 0.0 && $total_die > 0.0} {
    row area [format "%-10s %10.1f %10.1f %7.1f%% %10.1f %7.1f%% | %s" whole_L $total_cells $total_core \
      [expr {100.0 * $total_cells / $total_core}] $total_die [expr {100.0 * $total_cells / $total_die}] $source]
  }
  if {$total_die > 0.0} {
    row area [format "whole L %.1f%% of the free area of the die outline against the 62%% it was sized for;\
no tolerance is specified, so this figure is not judged | %s" [expr {100.0 * $total_cells / $total_die}] $source]
  }
  if {[dict get $region_area notch] > 0.0} {
    part_fail [format "%.1f um2 of cells in the notch" [dict get $region_area notch]]
  }

  # SLVT share, judged by count. The area share is given beside it.
  set slvt_limit [expr {[info exists ::env(REPORT_SLVT_LIMIT)] ? $::env(REPORT_SLVT_LIMIT) : 28.0}]
  set logic_area [dict get $areas logic]
  foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    set area [dict get $flavor_area $flavor]
    row vt [format "%-6s %9d %6.1f%% %10.1f %6.1f%% | %s" $flavor $count [expr {100.0 * $count / $logic}] $area \
      [expr {100.0 * $area / $logic_area}] $source]
  }
  set slvt_count [expr {[dict exists $flavors SLVT] ? [dict get $flavors SLVT] : 0}]
  set slvt_share [expr {100.0 * $slvt_count / max($logic, 1)}]
  if {$slvt_share > $slvt_limit} {
    part_fail [format "SLVT is %.1f%% of the cells, over the limit of %s%%" $slvt_share $slvt_limit]
  } else {
    row vt [format "SLVT %.1f%% of the cells, limit %s%%: met | %s" $slvt_share $slvt_limit $source]
  }

  # The flow's own SDC may set a clock-path slew target for the tree builder.
  # It is listed here and judged with the slews below.
  set flow_sdc $::env(REPORT_FLOW_SDC)
  if {![file isfile $flow_sdc]} {
    part_fail "no flow SDC '$flow_sdc'"
  } else {
    set targets [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} [read_file $flow_sdc]]
    if {[llength $targets] == 0} {
      row limits [format "%-6s %-5s %-5s no clock-path slew target in the flow SDC | %s" flow - - $flow_sdc]
    }
    foreach target $targets {
      row limits [format "%-6s %-5s %-5s flow SDC, tree target: %s | %s" flow - - [string trim $target] \
        $flow_sdc]
    }
  }
}

row sources "mode $mode, $corner corner: SDC [file normalize $sdc_file], SPEF [file normalize $spef_file]"

# Clock nets must carry the SPEF's parasitics
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] == 0} {
  part_fail "no clock network in mode $mode at the $corner corner"
}
set clock_pin_names [dict create]
foreach pin $clock_pins {
  dict set clock_pin_names [get_full_name $pin] 1
}
set unannotated 0
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  set name [string trim $line]
  if {[dict exists $clock_pin_names $name]} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  part_fail "$unannotated clock-net drivers have no parasitics in [file tail $spef_file]"
}

set macro_masters [dict create]
proc is_macro {cell} {
  set name [get_property $cell ref_name]
  if {![dict exists $::macro_masters $name]} {
    set master [$::db findMaster $name]
    dict set ::macro_masters $name [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}]
  }
  dict get $::macro_masters $name
}

# Latency: the late arrival of the rising edge at every register and macro
# clock pin, with the SDC's derates, less the clock's own edge
foreach clock_name {clk hclk} {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    part_fail "mode $mode has no clock $clock_name"
    continue
  }
  set edge [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 0]]
  set register [list 1e9 -1e9]
  set macro [list 1e9 -1e9]
  set any [list 1e9 -1e9]
  set sinks 0
  set macros 0
  set missing 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![finite $arrival]} {
      incr missing
      continue
    }
    set latency [expr {$arrival - $edge}]
    incr sinks
    if {[is_macro [get_cells -of_objects $pin]]} {
      incr macros
      set macro [list [expr {min([lindex $macro 0], $latency)}] [expr {max([lindex $macro 1], $latency)}]]
    } else {
      set register [list [expr {min([lindex $register 0], $latency)}] [expr {max([lindex $register 1], $latency)}]]
    }
    set any [list [expr {min([lindex $any 0], $latency)}] [expr {max([lindex $any 1], $latency)}]]
  }
  if {$missing > 0} {
    part_fail "$missing $clock_name sinks have no clock arrival in mode $mode at the $corner corner"
  }
  if {$sinks == 0} {
    part_fail "$clock_name has no sinks in mode $mode at the $corner corner"
    continue
  }
  if {$sinks == $macros} {
    part_fail "$clock_name reaches no register in mode $mode at the $corner corner"
    continue
  }
  lassign $register low high
  if {$macros > 0} {
    set macro_text [format "%8.1f %8.1f" {*}$macro]
  } else {
    set macro_text [format "%8s %8s" - -]
  }
  row latency [format "%-6s %-5s %-5s %6d %6d %8.1f %8.1f %8.1f %s %8.1f | %s" $mode $corner $clock_name $sinks $macros \
    $low $high [expr {$high - $low}] $macro_text [expr {[lindex $any 1] - [lindex $any 0]}] $timing_source]
}

# Slew at every pin of the clock network, worst of rise and fall, by kind
# of pin
set worst [dict create]
set over [dict create]
foreach pin $clock_pins {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    part_fail "clock pin [get_full_name $pin] carries no clock"
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![finite $slew]} {
    part_fail "no slew at clock pin [get_full_name $pin]"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[is_macro $cell]} {
    set kind macro
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    set kind buffer
  } else {
    set kind other
  }
  foreach clock_name $clocks {
    foreach key [list $kind all] {
      if {![dict exists $worst $clock_name $key]} {
        dict set worst $clock_name $key [list 0 -1.0 ""]
      }
      lassign [dict get $worst $clock_name $key] count high name
      incr count
      if {$slew > $high} {
        set high $slew
        set name [get_full_name $pin]
      }
      dict set worst $clock_name $key [list $count $high $name]
    }
    dict lappend over $clock_name $slew
  }
}
foreach clock_name {clk hclk} {
  if {![dict exists $worst $clock_name all]} {
    part_fail "no clock network pins of $clock_name in mode $mode at the $corner corner"
    continue
  }
  foreach kind {all buffer gate register macro other} {
    if {[dict exists $worst $clock_name $kind]} {
      lassign [dict get $worst $clock_name $kind] count high name
      row slew [format "%-6s %-5s %-5s %-9s %6d %8.1f  %s | %s" $mode $corner $clock_name $kind $count $high $name \
        $timing_source]
    }
  }

  # A clock-path limit of the mode's SDC is judged at every pin, and where the
  # mode's SDC sets none, the tree target of the flow's SDC.
  lassign [dict get $worst $clock_name all] count high name
  set limit ""
  if {[dict exists $clock_limits $clock_name]} {
    set limit [dict get $clock_limits $clock_name]
  } elseif {[info exists ::env(REPORT_FLOW_SDC)] && [file isfile $::env(REPORT_FLOW_SDC)]} {
    foreach line [split [read_file $::env(REPORT_FLOW_SDC)] "\n"] {
      if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} {
        continue
      }
      if {![string match "*all_clocks*" $line] && ![regexp "\[{ ]$clock_name\[} \]" $line]} {
        continue
      }
      foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
        if {[string is double -strict $word]} {
          set limit $word
          break
        }
      }
    }
  }
  if {$limit ne ""} {
    set pins_over [llength [lmap slew [dict get $over $clock_name] {if {$slew > $limit} {set slew} else continue}]]
    if {$pins_over > 0} {
      part_fail [format "%s: %d clock pins over the SDC's clock-path limit of %s ps in mode %s at the %s corner, worst %.1f ps at %s" \
        $clock_name $pins_over $limit $mode $corner $high $name]
    }
    row limits [format "%-6s %-5s %-5s limit %s ps, worst %.1f ps, %d pins over | %s" $mode $corner $clock_name $limit \
      $high $pins_over $timing_source]
  } else {
    row limits [format "%-6s %-5s %-5s no clock slew limit is set; worst %.1f ps | %s" $mode $corner $clock_name $high \
      $timing_source]
  }
}

row done ""
finish
