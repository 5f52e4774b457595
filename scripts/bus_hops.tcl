# Station-to-station timing, wire and repeaters of the three corner buses at the slow corner

set platform $::env(PLATFORM_DIR)
set report_name $::env(BUS_REPORT)
if {[info exists ::env(BUS_THREADS)]} {
  set_thread_count $::env(BUS_THREADS)
}

# slow corner libraries
set libraries [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]
foreach lib [lsort $libraries] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# routed layout, from the database or from the DEF
if {[info exists ::env(BUS_DB)]} {
  set layout $::env(BUS_DB)
  read_db $layout
} else {
  set layout $::env(BUS_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram7_128x64.lef
  read_def $layout
}
read_sdc $::env(BUS_SDC)
read_spef $::env(BUS_SPEF)

# The bad-input run shortens the engine clock here, so that the check is seen to fail.
if {[info exists ::env(BUS_CLOCK_PERIOD)] && $::env(BUS_CLOCK_PERIOD) ne ""} {
  create_clock -name clk -period $::env(BUS_CLOCK_PERIOD) [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_clock_uncertainty -setup 22 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
}
set period [get_property [get_clocks clk] period]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# The outline is a 2H x H box with its upper right quarter cut out for the
# notch. The corner region holds the hub, the SE arm lies east of it and the
# NW arm above it.
set die [$block getDieArea]
set half_x [expr {[$die xMax] / 2}]
set half_y [expr {[$die yMax] / 2}]
proc region {x y} {
  if {$x >= $::half_x} {
    return [expr {$y >= $::half_y ? "notch" : "se"}]
  }
  return [expr {$y >= $::half_y ? "nw" : "corner"}]
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Database instances by their timing names. The database keeps the escapes
# of the netlist's names ("q\[5\]"), which the timer drops.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
proc db_inst {name} {
  return [dict get $::instances [string map {\\ ""} $name]]
}

# Flip-flops of a station, by bus bit. The station registers are hnr_pipe
# instances, whose flip-flops are named after their q bits. Patterns match
# brackets with ? because tools differ on escaping them.
proc station_flops {prefix low high} {
  set flops {}
  foreach cell [get_cells -quiet "$prefix.*"] {
    if {[regexp {\.q\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= $low && $bit <= $high} {
      lappend flops $cell
    }
  }
  if {[llength $flops] == 0} {
    fail "no flip-flops for $prefix bits $low to $high"
  }
  return $flops
}

proc column_flops {column} {
  set flops [get_cells -quiet -of_objects [get_pins -quiet "g_column?$column?.u_column.*/D"]]
  if {[llength $flops] == 0} {
    fail "no flip-flops in column $column"
  }
  return $flops
}

proc data_pins {flops} {
  return [get_pins -quiet -of_objects $flops -filter "name == D"]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} $master]
}

# Down packet: bits 0 to 513 are the write-back (state, buffer, valid), the
# rest the broadcast beat and its issue control.
set down_bits [llength [get_cells -quiet {u_down_launch.*}]]
set wb_high 513
set columns [llength [lsort -unique [lmap cell [get_cells -quiet {g_column*}] {
  regexp -inline {^g_column\[\d+\]} [get_full_name $cell]}]]]
set arm_columns [list [expr {($columns + 1) / 2}] [expr {$columns / 2}]]
set up_bits [expr {[llength [get_cells -quiet {u_up_capture.*}]] / max($columns, 1)}]
puts "bus_hops: $down_bits down bits, $columns columns, $up_bits result bits a column, clk period $period ps"
if {$down_bits <= $wb_high + 1 || $columns == 0 || $up_bits == 0} {
  fail "station registers not found"
}

set buses {broadcast writeback result}
set bus_bits [dict create broadcast [list [expr {$wb_high + 1}] [expr {$down_bits - 1}]] writeback [list 0 $wb_high]]

# Hops: bus, name, from flops, to flops
set hops {}
foreach bus {broadcast writeback} {
  lassign [dict get $bus_bits $bus] low high
  set launch [station_flops u_down_launch $low $high]
  foreach arm {0 1} {
    lappend hops [list $bus "launch>arm$arm" $launch [station_flops "g_arm?$arm?.u_down_station" $low $high]]
  }
  set first 0
  foreach arm {0 1} {
    set station [station_flops "g_arm?$arm?.u_down_station" $low $high]
    for {set column $first} {$column < $first + [lindex $arm_columns $arm]} {incr column} {
      lappend hops [list $bus "arm$arm>column$column" $station [column_flops $column]]
    }
    incr first [lindex $arm_columns $arm]
  }
}
set first 0
foreach arm {0 1} {
  set station [station_flops "g_arm?$arm?.u_up_station" 0 [expr {$up_bits * [lindex $arm_columns $arm] - 1}]]
  for {set column $first} {$column < $first + [lindex $arm_columns $arm]} {incr column} {
    lappend hops [list result "column$column>arm$arm" [column_flops $column] $station]
  }
  set last [expr {$up_bits * ($first + [lindex $arm_columns $arm]) - 1}]
  lappend hops [list result "arm$arm>capture" $station [station_flops u_up_capture [expr {$up_bits * $first}] $last]]
  incr first [lindex $arm_columns $arm]
}

# Nets and cells of a path, from its points. The first and last cells are the
# station flip-flops themselves.
proc path_objects {path} {
  set nets {}
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [db_inst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
    lappend cells [$inst getName]
  }
  return [list [lsort -unique $nets] [lrange $cells 1 end-1]]
}

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [[db_inst [get_full_name $cell]] getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [expr {max([llength $cells], 1)}]
  return [list [expr {$x / $count / $::micron}] [expr {$y / $count / $::micron}]]
}

set net_lengths [dict create]

# Routed length of a net by layer, in database units. Shapes with their
# centre in the notch count under the name notch.
proc net_layers {name} {
  if {[dict exists $::net_lengths $name]} {
    return [dict get $::net_lengths $name]
  }
  set lengths [dict create]
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      set length [expr {max($dx, $dy) - min($dx, $dy)}]
      dict incr lengths [[$shape getTechLayer] getName] $length
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[region $x $y] eq "notch"} {
        dict incr lengths notch $length
      }
    }
  }
  dict set ::net_lengths $name $lengths
  return $lengths
}

# timing, wire and repeaters of every hop
set rows {}
set bus_nets [dict create]
set bus_repeaters [dict create]
set column_inputs [dict create]
set column_results [dict create]
foreach hop $hops {
  lassign $hop bus name from to
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "$bus $name: no station registers"
    lappend rows [list $bus $name 0 - - 0 0.0 0 0 0.0]
    continue
  }
  # A search frees the paths of the one before, so the setup paths are read
  # before the hold search.
  set setup_paths [find_timing_paths -from $from -to [data_pins $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set count [llength $setup_paths]
  if {$count == 0} {
    fail "$bus $name: no paths"
    lappend rows [list $bus $name 0 - - 0 0.0 0 0 0.0]
    continue
  }

  set setup 1e9
  set nets {}
  set cells {}
  foreach path $setup_paths {
    set setup [expr {min($setup, [get_property $path slack])}]
    lassign [path_objects $path] path_nets path_cells
    lappend nets {*}$path_nets
    lappend cells {*}$path_cells
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {[regexp {^g_column\[(\d+)\]} $end -> column]} {
      dict lappend column_inputs $column [string range $end 0 [expr {[string last / $end] - 1}]]
    }
    if {[regexp {^g_column\[(\d+)\]} $start -> column]} {
      dict lappend column_results $column [string range $start 0 [expr {[string last / $start] - 1}]]
    }
  }
  set hold_paths [find_timing_paths -from $from -to [data_pins $to] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $hold_paths] == 0} {
    fail "$bus $name: no hold paths"
    set hold -
  } else {
    set hold [get_property [lindex $hold_paths 0] slack]
  }
  set nets [lsort -unique $nets]
  set repeaters 0
  set logic 0
  foreach cell [lsort -unique $cells] {
    set master [[[db_inst $cell] getMaster] getName]
    if {[is_repeater $master]} {
      incr repeaters
      dict set bus_repeaters $bus $cell $master
    } else {
      incr logic
    }
  }
  set wire 0
  foreach net $nets {
    dict set bus_nets $bus $net 1
    dict for {layer length} [net_layers $net] {
      if {$layer ne "notch"} {
        incr wire $length
      }
    }
  }
  lassign [centroid $from] from_x from_y
  lassign [centroid $to] to_x to_y
  set span [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set wire [expr {double($wire) / $micron}]
  lappend rows [list $bus $name $count $setup $hold [llength $nets] $wire $repeaters $logic $span]
  if {$hold ne "-" && ($setup < 0 || $hold < 0)} {
    fail [format "%s %s: setup %.1f ps, hold %.1f ps" $bus $name $setup $hold]
  }
}

# report
set stream [open $report_name w]
puts $stream "# layout [file tail $layout], clk period [format %.1f $period] ps, slow corner with extracted parasitics"
puts $stream "\n## hops"
puts $stream [format "%-10s %-16s %6s %9s %9s %6s %9s %9s %6s %8s" bus hop paths setup_ps hold_ps nets wire_um \
  repeaters logic span_um]
foreach row $rows {
  lassign $row bus name count setup hold nets wire repeaters logic span
  if {$setup eq "-"} {
    puts $stream [format "%-10s %-16s %6d %9s %9s %6d %9.1f %9d %6d %8.1f" {*}$row]
  } elseif {$hold eq "-"} {
    puts $stream [format "%-10s %-16s %6d %9.1f %9s %6d %9.1f %9d %6d %8.1f" {*}$row]
  } else {
    puts $stream [format "%-10s %-16s %6d %9.1f %9.1f %6d %9.1f %9d %6d %8.1f" {*}$row]
  }
}

# placed stations: centre and extent of each register group
puts $stream "\n## stations"
puts $stream [format "%-22s %6s %8s %8s %8s %8s %8s %8s %7s %7s %7s" station flops x_um y_um x_min x_max y_min y_max \
  corner se nw]
set groups [list launch [get_cells {u_down_launch.*}] capture [get_cells {u_up_capture.*}]]
foreach arm {0 1} {
  lappend groups "arm$arm.down" [get_cells "g_arm?$arm?.u_down_station.*"]
  lappend groups "arm$arm.up" [get_cells "g_arm?$arm?.u_up_station.*"]
}
for {set column 0} {$column < $columns} {incr column} {
  if {[dict exists $column_inputs $column]} {
    lappend groups "column$column.input" [get_cells [lsort -unique [dict get $column_inputs $column]]]
  }
  if {[dict exists $column_results $column]} {
    lappend groups "column$column.result" [get_cells [lsort -unique [dict get $column_results $column]]]
  }
}
foreach {group cells} $groups {
  set xs {}
  set ys {}
  set regions [dict create corner 0 se 0 nw 0]
  foreach cell $cells {
    lassign [[db_inst [get_full_name $cell]] getLocation] x y
    lappend xs $x
    lappend ys $y
    dict incr regions [region $x $y]
  }
  lassign [centroid $cells] x y
  puts $stream [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7d %7d %7d" $group [llength $cells] $x $y \
    [expr {[tcl::mathfunc::min {*}$xs] / double($micron)}] [expr {[tcl::mathfunc::max {*}$xs] / double($micron)}] \
    [expr {[tcl::mathfunc::min {*}$ys] / double($micron)}] [expr {[tcl::mathfunc::max {*}$ys] / double($micron)}] \
    {*}[dict values $regions]]
}

# wire by layer and repeaters of each bus, over the nets of all its hops.
# Signals must stay on M1 to M7 and inside the L.
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 notch}
puts $stream "\n## layers"
puts $stream [format "%-10s %6s %9s %s" bus nets repeaters [join [lmap layer $layers {format %9s ${layer}_um}] " "]]
foreach bus $buses {
  set totals [dict create]
  set nets [expr {[dict exists $bus_nets $bus] ? [dict keys [dict get $bus_nets $bus]] : {}}]
  foreach net $nets {
    dict for {layer length} [net_layers $net] {
      dict incr totals $layer $length
    }
  }
  dict for {layer length} $totals {
    if {$layer ni $layers || ($layer in {M8 M9 notch} && $length > 0)} {
      fail [format "%s: %.1f um of wire on %s" $bus [expr {$length / double($micron)}] $layer]
    }
  }
  set repeaters [expr {[dict exists $bus_repeaters $bus] ? [dict size [dict get $bus_repeaters $bus]] : 0}]
  puts $stream [format "%-10s %6d %9d %s" $bus [llength $nets] $repeaters [join [lmap layer $layers {
    format %9.1f [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0) / double($micron)}]}] " "]]
}

# Repeaters of each bus by cell type. The scan flip-flops have a QN output
# only, so an inverter driven straight from a flip-flop restores the polarity
# rather than driving the wire, and it is counted apart.
proc driven_by_flop {cell} {
  set inst [db_inst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [regexp {^(SDF|DFF|DHL|DLL)} [[[$driver getInst] getMaster] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

puts $stream "\n## repeaters"
puts $stream [format "%-10s %9s %9s %9s %13s" bus buffers inverters hold_buffers after_flop]
foreach bus $buses {
  set kinds [dict create BUF 0 INV 0 HB 0]
  set after_flop 0
  if {[dict exists $bus_repeaters $bus]} {
    dict for {cell master} [dict get $bus_repeaters $bus] {
      dict incr kinds [lindex [regexp -inline {^(BUF|INV|HB)} $master] 1]
      if {[string match INV* $master] && [driven_by_flop $cell]} {
        incr after_flop
      }
    }
  }
  puts $stream [format "%-10s %9d %9d %9d %13d" $bus {*}[dict values $kinds] $after_flop]
}
close $stream

# The written report must hold every section and one row for each hop.
set stream [open $report_name]
set text [read $stream]
close $stream
foreach section {hops stations layers repeaters} {
  if {![regexp -line "^## $section\$" $text]} {
    fail "report section $section missing"
  }
}
foreach hop $hops {
  lassign $hop bus name
  if {![regexp -line "^$bus +$name " $text]} {
    fail "report row $bus $name missing"
  }
}
foreach bus $buses {
  if {![regexp -line "^$bus +\\d+ +\\d+ " $text]} {
    fail "report layers row $bus missing"
  }
}

puts $text
if {[llength $failures] > 0} {
  puts "BUS HOPS FAIL: [llength $failures] failures"
  exit 1
}
puts "BUS HOPS PASS: [llength $hops] hops"
