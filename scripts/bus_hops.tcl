# Station-to-station timing, placement, wire and track use of the three corner buses, and timing of the hub paths
# at their end registers

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(BUS_CORNER)] ? $::env(BUS_CORNER) : "slow"}]
if {[info exists ::env(BUS_THREADS)]} {
  set_thread_count $::env(BUS_THREADS)
}
if {$corner ni {slow fast}} {
  puts "FAIL corner '$corner' is neither slow nor fast"
  exit 1
}

# Libraries of this corner only. With both corners in one session the fast
# paths take slow delays, so the fast hold check runs in a session of its own.
set corner_code [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavor {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner_code}_nldm_2*.lib*]
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib [lsort $libraries] {
  read_liberty $lib
}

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
# The flow's SDC names the slow library in its driving cells. The fast
# session reads a copy without the library names, so that the cells are
# taken from the fast libraries.
if {$corner eq "fast"} {
  set stream [open $::env(BUS_SDC)]
  set constraints [regsub -all -- {-library \S+ } [read $stream] ""]
  close $stream
  set sdc_copy [file rootname $::env(BUS_PART)].sdc
  set stream [open $sdc_copy w]
  puts -nonewline $stream $constraints
  close $stream
  read_sdc $sdc_copy
} else {
  read_sdc $::env(BUS_SDC)
}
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
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  expr {double($value) / $::micron}
}

# every cell needs a timing view at this corner
set unlinked {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unlinked $master
  }
}
if {[llength $unlinked] > 0} {
  fail "no $corner Liberty for [join $unlinked {, }]"
}

# Regions and mouths from the outline. The die is an L: a 2H x H box with
# its upper right quarter cut out for the notch. Its inner corner is the hub
# corner, the SE mouth runs down from it to the bottom edge and the NW mouth
# west from it to the left edge. OpenROAD returns the outline's points as one
# vector object, not as a list, so there the notch is taken as the upper
# right quarter of the die box.
set die [$block getDieArea]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
  if {[llength $point] != 2 || ![string is integer -strict [lindex $point 0]]} {
    continue
  }
  set point
}]
set inner {}
foreach point $outline {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend inner $point
  }
}
if {[llength $outline] <= 4} {
  set hub_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set hub_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set outline_source "die box, no outline points, notch taken as its upper right quarter"
} else {
  lassign [lindex $inner 0] hub_x hub_y
  set outline_source "die polygon"
  if {[llength $inner] != 1 || [list $hub_x [$die yMax]] ni $outline || [list [$die xMax] $hub_y] ni $outline} {
    fail "the die outline is not an L with its notch at the upper right"
  }
}
proc region {x y} {
  if {$x >= $::hub_x} {
    return [expr {$y >= $::hub_y ? "notch" : "se"}]
  }
  return [expr {$y >= $::hub_y ? "nw" : "corner"}]
}

# mouth: axis, position, low and high end along it
set mouths [dict create \
  se [list x $hub_x [$die yMin] $hub_y] \
  nw [list y $hub_y [$die xMin] $hub_x]]
proc mouth_distance {mouth x y} {
  lassign [dict get $::mouths $mouth] axis at low high
  if {$axis eq "x"} {
    set across [expr {abs($x - $at)}]
    set along $y
  } else {
    set across [expr {abs($y - $at)}]
    set along $x
  }
  set beyond [expr {max(0, $low - $along, $along - $high)}]
  return [expr {hypot($across, $beyond)}]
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

# Hops: bus, name, group, arm, from flops, to flops. Arm 0 is the SE arm
# and arm 1 the NW arm.
set arms {0 se 1 nw}
set hops {}
foreach bus {broadcast writeback} {
  lassign [dict get $bus_bits $bus] low high
  set launch [station_flops u_down_launch $low $high]
  foreach {arm side} $arms {
    lappend hops [list $bus "launch>$side" launch-station $side $launch \
      [station_flops "g_arm?$arm?.u_down_station" $low $high]]
  }
  set first 0
  foreach {arm side} $arms {
    set station [station_flops "g_arm?$arm?.u_down_station" $low $high]
    for {set column $first} {$column < $first + [lindex $arm_columns $arm]} {incr column} {
      lappend hops [list $bus "$side>column$column" station-columns $side $station [column_flops $column]]
    }
    incr first [lindex $arm_columns $arm]
  }
}
set first 0
set capture_halves {}
foreach {arm side} $arms {
  set station [station_flops "g_arm?$arm?.u_up_station" 0 [expr {$up_bits * [lindex $arm_columns $arm] - 1}]]
  for {set column $first} {$column < $first + [lindex $arm_columns $arm]} {incr column} {
    lappend hops [list result "column$column>$side" columns-station $side [column_flops $column] $station]
  }
  set last [expr {$up_bits * ($first + [lindex $arm_columns $arm]) - 1}]
  set half [station_flops u_up_capture [expr {$up_bits * $first}] $last]
  lappend capture_halves capture_$side $half
  lappend hops [list result "$side>capture" station-hub $side $station $half]
  incr first [lindex $arm_columns $arm]
}
set hop_groups {broadcast {launch-station station-columns} writeback {launch-station station-columns}
  result {columns-station station-hub}}

# Hub paths: the registers that feed the launch register, and what the hub
# input register feeds, one row for each hub unit. They are timed as the hops
# are but stay out of the bus totals, since they belong to the block. The
# gate unit's state register gets a row of its own.
set state_register [expr {[info exists ::env(BUS_STATE_REGISTER)] && $::env(BUS_STATE_REGISTER) ne "" ? \
  $::env(BUS_STATE_REGISTER) : "u_gate_unit.state*"}]
proc hub_unit {cell} {
  if {[regexp {^u_([^./]+)[./]} [get_full_name $cell] -> unit]} {
    return $unit
  }
  return top
}

set launch_pins [data_pins [get_cells -quiet {u_down_launch.*}]]
set feeders [dict create sequencer {} gate_state {}]
if {[llength $launch_pins] > 0} {
  foreach pin [get_fanin -to $launch_pins -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      fail "input port [get_full_name $pin] feeds the launch register"
      continue
    }
    # Tie cells end the walk on their outputs and start no path.
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set unit [hub_unit $cell]
    if {$unit eq "gate_unit"} {
      set unit [expr {[string match $state_register [get_full_name $cell]] ? "gate_state" : "gate_other"}]
    }
    dict lappend feeders $unit $cell
  }
}

# Scan shift paths into the SI and SE pins are left out. A cell outside the
# units, such as an inferred clock gate, counts with the unit that its
# outputs reach.
set capture [get_cells -quiet {u_up_capture.*}]
set fed [dict create gate_unit {}]
if {[llength $capture] > 0} {
  foreach pin [get_fanout -from [get_pins -of_objects $capture -filter "direction == output"] -endpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} {
      fail "the hub input register feeds output port [get_full_name $pin]"
      continue
    }
    if {[get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set unit [hub_unit $cell]
    if {$unit eq "top"} {
      set reached [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
      set units [lsort -unique [lmap end $reached {hub_unit [get_cells -of_objects $end]}]]
      if {[llength $units] == 1} {
        set unit [lindex $units 0]
      }
    }
    dict lappend fed $unit $pin
  }
}

# hub path: name, registers it starts from, endpoint pins
set hub_paths {}
dict for {unit cells} $feeders {
  lappend hub_paths [list $unit>launch $cells $launch_pins]
}
dict for {unit pins} $fed {
  lappend hub_paths [list capture>$unit $capture $pins]
}

# Fast corner: hold of every hop and hub path, written to a part file that
# the slow session merges. Failures go into the part too, and a part without
# its done line fails the report.
if {$corner eq "fast"} {
  set part [open $::env(BUS_PART) w]
  set timed [lmap hop $hops {
    lassign $hop bus name group side from to
    list $bus $name $from [data_pins $to]
  }]
  foreach hub $hub_paths {
    lappend timed [list hub {*}$hub]
  }
  foreach item $timed {
    lassign $item bus name from to_pins
    if {[llength $from] == 0 || [llength $to_pins] == 0} {
      continue
    }
    set paths [find_timing_paths -from $from -to $to_pins -path_delay min \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "$bus $name: no hold paths at the fast corner"
    } else {
      puts $part [join [list hold $bus $name [format %.1f [get_property [lindex $paths 0] slack]]] \t]
    }
  }
  foreach message $failures {
    puts $part "fail\t$message"
  }
  puts $part done
  close $part
  exit [expr {[llength $failures] > 0}]
}

# Fast-corner hold from the part of the other session
set fast_part $::env(BUS_FAST_PART)
set fast_hold [dict create]
if {![file isfile $fast_part]} {
  fail "no fast-corner part '$fast_part': its session did not run"
} else {
  set stream [open $fast_part]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[lindex $lines end] ne "done"} {
    fail "fast-corner part '[file tail $fast_part]': the session ended early"
  }
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "hold" && [llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
      dict set fast_hold "[lindex $fields 1] [lindex $fields 2]" [lindex $fields 3]
    } elseif {[lindex $fields 0] eq "fail" && [llength $fields] == 2} {
      fail "fast corner: [lindex $fields 1]"
    } else {
      fail "fast-corner part '[file tail $fast_part]': unparsed line '$line'"
    }
  }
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

# Cell positions are the centres of their boxes, in database units.
proc cell_centre {cell} {
  set box [[db_inst [get_full_name $cell]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [cell_centre $cell] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  set count [expr {max([llength $cells], 1)}]
  return [list [expr {$x / $count / $::micron}] [expr {$y / $count / $::micron}]]
}

# Routed wire shapes of a net, vias left out: layer and box in database units
set net_shapes [dict create]
proc net_shapes {name} {
  if {[dict exists $::net_shapes $name]} {
    return [dict get $::net_shapes $name]
  }
  set shapes {}
  set net [$::block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia]} {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  dict set ::net_shapes $name $shapes
  return $shapes
}

# Routed length of a net by layer, in database units, as the length of each
# shape less its width. Shapes with their centre in the notch also count
# under the name notch.
proc net_layers {name} {
  set lengths [dict create]
  foreach shape [net_shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {max($dx, $dy) - min($dx, $dy)}]
    dict incr lengths $layer $length
    if {[region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] eq "notch"} {
      dict incr lengths notch $length
    }
  }
  return $lengths
}

# Worst path to each endpoint at this corner: setup over all of them, hold of
# the worst, and the nets, cells, start and end pins of the setup paths. A
# search frees the paths of the one before, so the setup paths are read before
# the hold search.
proc time_paths {from to_pins} {
  set setup_paths [find_timing_paths -from $from -to $to_pins -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set result [dict create count [llength $setup_paths] setup - hold - nets {} cells {} starts {} ends {} end_pins {}]
  if {[llength $setup_paths] == 0} {
    return $result
  }
  set setup 1e9
  foreach path $setup_paths {
    set setup [expr {min($setup, [get_property $path slack])}]
    lassign [path_objects $path] path_nets path_cells
    dict lappend result nets {*}$path_nets
    dict lappend result cells {*}$path_cells
    dict lappend result starts [get_full_name [get_property $path startpoint]]
    dict lappend result ends [get_full_name [get_property $path endpoint]]
    dict lappend result end_pins [get_property $path endpoint]
  }
  dict set result setup $setup
  dict set result nets [lsort -unique [dict get $result nets]]
  dict set result cells [lsort -unique [dict get $result cells]]
  set hold_paths [find_timing_paths -from $from -to $to_pins -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $hold_paths] > 0} {
    dict set result hold [get_property [lindex $hold_paths 0] slack]
  }
  return $result
}

# Routed wire of the nets in database units, the notch counted once
proc wire_length {nets} {
  set wire 0
  foreach net $nets {
    dict for {layer length} [net_layers $net] {
      if {$layer ne "notch"} {
        incr wire $length
      }
    }
  }
  return $wire
}

proc cell_of_pin {name} {
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# Row of a hop or hub path, with its fast-corner hold from the part. Negative
# slack at either corner fails.
proc timing_row {bus name timing repeaters logic span} {
  if {[dict get $timing hold] eq "-"} {
    fail "$bus $name: no hold paths"
  }
  if {[dict exists $::fast_hold "$bus $name"]} {
    set fast [dict get $::fast_hold "$bus $name"]
  } else {
    fail "$bus $name: no hold slack from the fast corner"
    set fast -
  }
  set setup [dict get $timing setup]
  set hold [dict get $timing hold]
  set nets [dict get $timing nets]
  if {$setup < 0 || ($hold ne "-" && $hold < 0) || ($fast ne "-" && $fast < 0)} {
    fail "$bus $name: [join [lmap {kind value} [list setup $setup hold $hold "fast hold" $fast] {
      expr {$value eq "-" ? "$kind -" : [format "%s %.1f ps" $kind $value]}}] {, }]"
  }
  return [list $bus $name [dict get $timing count] $setup $hold $fast [llength $nets] [um [wire_length $nets]] \
    $repeaters $logic $span]
}

proc span {from to} {
  lassign [centroid $from] from_x from_y
  lassign [centroid $to] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# timing, wire and repeaters of every hop
set rows {}
set bus_nets [dict create]
set group_nets [dict create]
set bus_repeaters [dict create]
set column_inputs [dict create]
set column_results [dict create]
foreach hop $hops {
  lassign $hop bus name group side from to
  if {[llength $from] == 0 || [llength $to] == 0} {
    fail "$bus $name: no station registers"
    lappend rows [list $bus $name 0 - - - 0 0.0 0 0 0.0]
    continue
  }
  set timing [time_paths $from [data_pins $to]]
  if {[dict get $timing count] == 0} {
    fail "$bus $name: no paths"
    lappend rows [list $bus $name 0 - - - 0 0.0 0 0 0.0]
    continue
  }
  foreach end [dict get $timing ends] {
    if {[regexp {^g_column\[(\d+)\]} $end -> column]} {
      dict lappend column_inputs $column [cell_of_pin $end]
    }
  }
  foreach start [dict get $timing starts] {
    if {[regexp {^g_column\[(\d+)\]} $start -> column]} {
      dict lappend column_results $column [cell_of_pin $start]
    }
  }
  set repeaters 0
  set logic 0
  foreach cell [dict get $timing cells] {
    set master [[[db_inst $cell] getMaster] getName]
    if {[is_repeater $master]} {
      incr repeaters
      dict set bus_repeaters $bus $cell $master
    } else {
      incr logic
    }
  }
  foreach net [dict get $timing nets] {
    dict set bus_nets $bus $net 1
    dict set group_nets $bus $group $side $net 1
  }
  lappend rows [timing_row $bus $name $timing $repeaters $logic [span $from $to]]
}

# Timing, wire and cells of every hub path. The span runs from the registers
# the path starts from to the endpoints it reaches.
set hub_rows {}
foreach hub $hub_paths {
  lassign $hub name from to_pins
  if {[llength $from] == 0 || [llength $to_pins] == 0} {
    fail "hub $name: no registers"
    lappend hub_rows [list hub $name 0 - - - 0 0.0 0 0 0.0 [llength $from]]
    continue
  }
  set timing [time_paths $from $to_pins]
  if {[dict get $timing count] == 0} {
    fail "hub $name: no paths"
    lappend hub_rows [list hub $name 0 - - - 0 0.0 0 0 0.0 [llength $from]]
    continue
  }
  set repeaters 0
  foreach cell [dict get $timing cells] {
    incr repeaters [is_repeater [[[db_inst $cell] getMaster] getName]]
  }
  set logic [expr {[llength [dict get $timing cells]] - $repeaters}]
  set ends [get_cells -of_objects [dict get $timing end_pins]]
  lappend hub_rows [list {*}[timing_row hub $name $timing $repeaters $logic [span $from $ends]] [llength $from]]
}

# report
set report_name $::env(BUS_REPORT)
set mouth_reach 20.0
set crossing_bin 10.0
set region_prefix [expr {[info exists ::env(BUS_REGION_PREFIX)] && $::env(BUS_REGION_PREFIX) ne "" ? \
  $::env(BUS_REGION_PREFIX) : "station_"}]
set expect_regions [expr {[info exists ::env(BUS_EXPECT_REGIONS)] && $::env(BUS_EXPECT_REGIONS) eq "1"}]
set stream [open $report_name w]
puts $stream "# layout [file normalize $layout]"
puts $stream "# [file tail $::env(BUS_SDC)], [file tail $::env(BUS_SPEF)], clk period [format %.1f $period] ps"
puts $stream [format "# outline from the %s: hub corner (%.2f, %.2f) um" $outline_source [um $hub_x] [um $hub_y]]
puts $stream "# regions: corner x < hub x and y < hub y, se x >= hub x and y < hub y, nw x < hub x and y >= hub y"
puts $stream [format "# mouths: se x = %.2f um for y %.2f to %.2f, nw y = %.2f um for x %.2f to %.2f" \
  [um $hub_x] [um [$die yMin]] [um $hub_y] [um $hub_y] [um [$die xMin]] [um $hub_x]]
puts $stream "# arms: se is g_arm\[0\] with columns 0 to [expr {[lindex $arm_columns 0] - 1}],\
  nw is g_arm\[1\] with columns [lindex $arm_columns 0] to [expr {$columns - 1}]"
puts $stream "# positions: cell box centres; a station's centre is the mean over its flip-flops"
puts $stream "# se_mouth, nw_mouth: flip-flops within $mouth_reach um of the mouth"
puts $stream "# hops: each endpoint's worst path at SS; wire and repeaters of those paths; span between centres"
puts $stream "# planned positions: placement regions named ${region_prefix}<station> or holding a station's\
  flip-flops[expr {$expect_regions ? ", required for every station" : ""}]"
puts $stream "# inside: flip-flops in the box; assigned: flip-flops assigned to the region; dx, dy: station centre\
  less box centre; out: distance of the station centre from the box"
puts $stream "# crossings: wire shapes of a hop group's nets whose long side runs across the mouth line within the mouth,\
  counted by layer, with positions along the mouth in um from its low end; arm: hops of that arm's station, or both"
puts $stream "# crossing positions: the same shapes in [format %.0f $crossing_bin] um bins along the mouth, each headed by\
  its low end, the last bin running to the end of the mouth"
puts $stream "# m6 band: over each arm's macros, the widest stretch of their height that no M6 power shape over them\
  touches; tracks keep the M6 spacing from it; capacity is tracks times the macros' width"
puts $stream "# m5 tracks: M5 tracks in each area times its height (track_mm), the stretches of them closer to a power\
  shape than the M5 spacing and half a wire (strap_mm), and what remains (free_mm)"
puts $stream "# use: centre-line length of routed M6 (band) or M5 (area) wire of all signal nets (signal) and of the\
  bus nets (bus) inside the band or area, in percent of the capacity or free track length"
puts $stream "# hold_ff_ps: worst hold path of the hop at FF, from a session with the fast libraries only, same SPEF"
puts $stream "# hub paths: block paths into the launch register from each hub unit that feeds it, and from the hub input\
  register to each unit it feeds (scan shift left out), timed as the hops; gate_state is $state_register and\
  gate_other the gate unit's other registers; registers: the unit's registers in the fan-in of the launch register,\
  or the whole hub input register; span from their centre to the centre of the endpoints reached; not counted in\
  the bus sections"

# Width of each bus from its registers: flip-flops of the launch register,
# the arm stations (down or up) and the hub input register on each bus
proc bit_count {prefix low high} {
  set count 0
  foreach cell [get_cells -quiet "$prefix.*"] {
    if {[regexp {\.q\[(\d+)\]} [get_full_name $cell] -> bit] && $bit >= $low && $bit <= $high} {
      incr count
    }
  }
  return $count
}
puts $stream "\n## buses"
puts $stream [format "%-10s %5s %-12s %7s %11s %11s %8s" bus bits packet_bits launch se_station nw_station capture]
foreach bus $buses {
  if {$bus eq "result"} {
    set counts [lmap prefix {g_arm?0?.u_up_station g_arm?1?.u_up_station u_up_capture} {
      llength [get_cells -quiet "$prefix.*"]}]
    puts $stream [format "%-10s %5d %-12s %7s %11s %11s %8s" $bus [lindex $counts end] - - {*}$counts]
  } else {
    lassign [dict get $bus_bits $bus] low high
    set counts [lmap prefix {u_down_launch g_arm?0?.u_down_station g_arm?1?.u_down_station} {
      bit_count $prefix $low $high}]
    puts $stream [format "%-10s %5d %-12s %7s %11s %11s %8s" $bus [expr {$high - $low + 1}] $low-$high {*}$counts -]
  }
}

puts $stream "\n## hops"
puts $stream [format "%-10s %-12s %6s %9s %9s %9s %6s %9s %9s %6s %8s" bus hop paths setup_ps hold_ps hold_ff_ps nets \
  wire_um repeaters logic span_um]
foreach row $rows {
  lassign $row bus name count setup hold fast nets wire repeaters logic span
  puts $stream [format "%-10s %-12s %6d %9s %9s %9s %6d %9.1f %9d %6d %8.1f" $bus $name $count \
    {*}[lmap value [list $setup $hold $fast] {expr {$value eq "-" ? "-" : [format %.1f $value]}}] \
    $nets $wire $repeaters $logic $span]
}

puts $stream "\n## hub paths"
puts $stream [format "%-20s %9s %6s %9s %9s %9s %6s %9s %9s %6s %8s" path registers paths setup_ps hold_ps \
  hold_ff_ps nets wire_um repeaters logic span_um]
foreach row $hub_rows {
  lassign $row bus name count setup hold fast nets wire repeaters logic span registers
  puts $stream [format "%-20s %9d %6d %9s %9s %9s %6d %9.1f %9d %6d %8.1f" $name $registers $count \
    {*}[lmap value [list $setup $hold $fast] {expr {$value eq "-" ? "-" : [format %.1f $value]}}] \
    $nets $wire $repeaters $logic $span]
}

# Placed stations: centre, extent, count by region and near each mouth.
# Offsets are from the hub corner.
puts $stream "\n## stations"
puts $stream [format "%-16s %5s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s %6s %8s %8s" station flops x_um y_um \
  hub_dx hub_dy x_min x_max y_min y_max corner se nw se_mouth nw_mouth]
set groups [list launch [get_cells {u_down_launch.*}]]
foreach kind {down up} {
  foreach {arm side} $arms {
    lappend groups ${side}_$kind [get_cells "g_arm?$arm?.u_${kind}_station.*"]
  }
}
lappend groups capture [get_cells {u_up_capture.*}] {*}$capture_halves
for {set column 0} {$column < $columns} {incr column} {
  if {[dict exists $column_inputs $column]} {
    lappend groups column${column}_input [get_cells [lsort -unique [dict get $column_inputs $column]]]
  }
  if {[dict exists $column_results $column]} {
    lappend groups column${column}_result [get_cells [lsort -unique [dict get $column_results $column]]]
  }
}
foreach {group cells} $groups {
  if {[llength $cells] == 0} {
    fail "station $group: no flip-flops"
    continue
  }
  set xs {}
  set ys {}
  set regions [dict create corner 0 se 0 nw 0]
  set near [dict create se 0 nw 0]
  foreach cell $cells {
    lassign [cell_centre $cell] x y
    lappend xs $x
    lappend ys $y
    dict incr regions [region $x $y]
    foreach mouth {se nw} {
      if {[um [mouth_distance $mouth $x $y]] <= $mouth_reach} {
        dict incr near $mouth
      }
    }
  }
  lassign [centroid $cells] x y
  puts $stream [format "%-16s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6d %6d %6d %8d %8d" $group \
    [llength $cells] $x $y [expr {$x - [um $hub_x]}] [expr {$y - [um $hub_y]}] \
    [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
    [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] \
    [dict get $regions corner] [dict get $regions se] [dict get $regions nw] [dict get $near se] [dict get $near nw]]
}

# Planned positions: placement regions whose names start with the prefix,
# one box each. A region belongs to the station whose name follows the
# prefix, or else to the station with the most flip-flops assigned to it.
set stations [lrange $groups 0 15]
proc inst_region {inst} {
  set region [$inst getRegion]
  if {$region eq "NULL" && [$inst getGroup] ne "NULL"} {
    set region [[$inst getGroup] getRegion]
  }
  return [expr {$region eq "NULL" ? "" : [$region getName]}]
}
set assigned [dict create]
foreach {station cells} $stations {
  foreach cell $cells {
    set name [inst_region [db_inst [get_full_name $cell]]]
    if {$name ne ""} {
      dict set assigned $station $name [expr {[dict exists $assigned $station $name] ? \
        [dict get $assigned $station $name] + 1 : 1}]
    }
  }
}
set station_regions [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match ${region_prefix}* $name]} {
    continue
  }
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    fail "region $name has [llength $boxes] boxes, not one"
    continue
  }
  set station [string range $name [string length $region_prefix] end]
  if {![dict exists $stations $station]} {
    set most 0
    foreach {candidate cells} $stations {
      if {[dict exists $assigned $candidate $name] && [dict get $assigned $candidate $name] > $most} {
        set station $candidate
        set most [dict get $assigned $candidate $name]
      }
    }
    if {$most == 0} {
      fail "region $name matches no station"
      continue
    }
  }
  if {[dict exists $station_regions $station]} {
    fail "station $station has two regions, [lindex [dict get $station_regions $station] 0] and $name"
    continue
  }
  set box [lindex $boxes 0]
  dict set station_regions $station [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts $stream "\n## planned positions"
if {[dict size $station_regions] == 0} {
  puts $stream "no placement regions named ${region_prefix}* in the layout: no station is held to a planned position"
  if {$expect_regions} {
    fail "no station regions (${region_prefix}*) in the layout"
  }
} else {
  puts $stream [format "%-12s %-22s %7s %7s %7s %7s %5s %6s %8s %7s %7s %7s" station region x_min y_min x_max y_max \
    flops inside assigned dx_um dy_um out_um]
  foreach {station cells} $stations {
    if {![dict exists $station_regions $station]} {
      continue
    }
    lassign [dict get $station_regions $station] name x0 y0 x1 y1
    set inside 0
    foreach cell $cells {
      lassign [cell_centre $cell] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr inside
      }
    }
    lassign [centroid $cells] x y
    set dx [expr {$x - [um [expr {($x0 + $x1) / 2.0}]]}]
    set dy [expr {$y - [um [expr {($y0 + $y1) / 2.0}]]}]
    set dx [expr {abs($dx) < 0.05 ? 0.0 : $dx}]
    set dy [expr {abs($dy) < 0.05 ? 0.0 : $dy}]
    set out [expr {hypot(max(0, [um $x0] - $x, $x - [um $x1]), max(0, [um $y0] - $y, $y - [um $y1]))}]
    set members [expr {[dict exists $assigned $station $name] ? [dict get $assigned $station $name] : 0}]
    puts $stream [format "%-12s %-22s %7.1f %7.1f %7.1f %7.1f %5d %6d %8d %7.1f %7.1f %7.1f" $station $name \
      [um $x0] [um $y0] [um $x1] [um $y1] [llength $cells] $inside $members $dx $dy $out]
  }
}
if {$expect_regions} {
  foreach station {launch se_down nw_down se_up nw_up capture} {
    if {![dict exists $station_regions $station] && !($station eq "capture" &&
        [dict exists $station_regions capture_se] && [dict exists $station_regions capture_nw])} {
      fail "station $station has no region"
    }
  }
}

# Mouth crossings: wire shapes of a hop group's nets whose long side runs
# across a mouth line, at a point within the mouth. The position is taken
# along the mouth from its low end (y for the SE mouth, x for the NW one).
proc crossing {mouth shape} {
  lassign $shape layer x0 y0 x1 y1
  lassign [dict get $::mouths $mouth] axis at low high
  if {$axis eq "x" && $x1 - $x0 > $y1 - $y0 && $x0 < $at && $x1 > $at} {
    set along [expr {($y0 + $y1) / 2.0}]
  } elseif {$axis eq "y" && $y1 - $y0 > $x1 - $x0 && $y0 < $at && $y1 > $at} {
    set along [expr {($x0 + $x1) / 2.0}]
  } else {
    return ""
  }
  if {$along < $low || $along > $high} {
    return ""
  }
  return [expr {$along - $low}]
}

proc quantile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set crossing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set crossing_rows {}
set position_rows [dict create se {} nw {}]
foreach bus $buses {
  set bus_groups [dict create]
  foreach group [dict get $hop_groups $bus] {
    set both {}
    foreach side {se nw} {
      set nets {}
      if {[dict exists $group_nets $bus $group $side]} {
        set nets [dict keys [dict get $group_nets $bus $group $side]]
      }
      dict set bus_groups [list $group $side] $nets
      lappend both {*}$nets
    }
    dict set bus_groups [list $group both] [lsort -unique $both]
  }
  dict set bus_groups {all both} [expr {[dict exists $bus_nets $bus] ? [dict keys [dict get $bus_nets $bus]] : {}}]
  dict for {key nets} $bus_groups {
    lassign $key group side
    foreach mouth {se nw} {
      set positions {}
      set crossing_nets 0
      set by_layer [dict create]
      foreach net $nets {
        set crossed 0
        foreach shape [net_shapes $net] {
          set along [crossing $mouth $shape]
          if {$along ne ""} {
            lappend positions [um $along]
            dict incr by_layer [lindex $shape 0]
            set crossed 1
          }
        }
        incr crossing_nets $crossed
      }
      set positions [lsort -real $positions]
      if {[llength $positions] > 0} {
        set spread [lmap fraction {0 0.25 0.5 0.75 1} {format %.1f [quantile $positions $fraction]}]
      } else {
        set spread {- - - - -}
      }
      lappend crossing_rows [format "%-10s %-16s %-4s %-5s %5d %8d %s %s" $bus $group $side $mouth $crossing_nets \
        [llength $positions] [join [lmap layer $crossing_layers {format %5d [expr {[dict exists $by_layer $layer] ? \
        [dict get $by_layer $layer] : 0}]}] " "] [join [lmap value $spread {format %7s $value}] " "]]

      if {$side ne "both"} {
        continue
      }
      lassign [dict get $mouths $mouth] axis at low high
      set bins [expr {max(1, int([um [expr {$high - $low}]] / $crossing_bin))}]
      set counts [lrepeat $bins 0]
      foreach position $positions {
        set bin [expr {min($bins - 1, int($position / $crossing_bin))}]
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
      }
      dict lappend position_rows $mouth [format "%-10s %-16s %s" $bus $group \
        [join [lmap count $counts {format %4d $count}] " "]]
    }
  }
}

puts $stream "\n## crossings"
puts $stream [format "%-10s %-16s %-4s %-5s %5s %8s %s %s" bus group arm mouth nets segments \
  [join [lmap layer $crossing_layers {format %5s $layer}] " "] \
  [join [lmap name {min q1 median q3 max} {format %7s $name}] " "]]
puts $stream [join $crossing_rows \n]
foreach mouth {se nw} {
  lassign [dict get $mouths $mouth] axis at low high
  set bins [expr {max(1, int([um [expr {$high - $low}]] / $crossing_bin))}]
  puts $stream "\n## crossing positions $mouth"
  set starts {}
  for {set bin 0} {$bin < $bins} {incr bin} {
    lappend starts [format %4d [expr {int($bin * $crossing_bin)}]]
  }
  puts $stream [format "%-10s %-16s %s" bus group [join $starts " "]]
  puts $stream [join [dict get $position_rows $mouth] \n]
}

# Wire by layer and repeaters of each bus, over the nets of all its hops,
# each net once. Signals must stay on M1 to M7 and inside the L.
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 notch}
puts $stream "\n## layers"
puts $stream [format "%-10s %6s %9s %s %9s" bus nets repeaters [join [lmap layer $layers {format %9s ${layer}_um}] " "] \
  total_mm]
foreach bus $buses {
  set totals [dict create]
  set nets [expr {[dict exists $bus_nets $bus] ? [dict keys [dict get $bus_nets $bus]] : {}}]
  foreach net $nets {
    dict for {layer length} [net_layers $net] {
      dict incr totals $layer $length
    }
  }
  set total 0
  dict for {layer length} $totals {
    if {$layer ni $layers || ($layer in {M8 M9 notch} && $length > 0)} {
      fail [format "%s: %.1f um of wire on %s" $bus [um $length] $layer]
    }
    if {$layer ne "notch"} {
      incr total $length
    }
  }
  set repeaters [expr {[dict exists $bus_repeaters $bus] ? [dict size [dict get $bus_repeaters $bus]] : 0}]
  puts $stream [format "%-10s %6d %9d %s %9.2f" $bus [llength $nets] $repeaters [join [lmap layer $layers {
    format %9.1f [um [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0}]]}] " "] \
    [expr {[um $total] / 1000.0}]]
}

# Repeaters of each bus by cell type. The scan flip-flops have a QN output
# only, so an inverter on a QN pin restores the polarity rather than driving
# the wire, and it is counted apart.
proc on_qn {cell} {
  foreach iterm [[db_inst $cell] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"} {
          return 1
        }
      }
    }
  }
  return 0
}

puts $stream "\n## repeaters"
puts $stream [format "%-10s %9s %9s %12s %9s" bus buffers inverters hold_buffers inv_on_qn]
foreach bus $buses {
  set kinds [dict create BUF 0 INV 0 HB 0]
  set inverters_on_qn 0
  if {[dict exists $bus_repeaters $bus]} {
    dict for {cell master} [dict get $bus_repeaters $bus] {
      dict incr kinds [lindex [regexp -inline {^(BUF|INV|HB)} $master] 1]
      if {[string match INV* $master] && [on_qn $cell]} {
        incr inverters_on_qn
      }
    }
  }
  puts $stream [format "%-10s %9d %9d %12d %9d" $bus {*}[dict values $kinds] $inverters_on_qn]
}
# Track use. The grid keeps its via stacks off a band of M6 over the middle
# of each arm's macro stacks: the band is the widest stretch of the stacks'
# height that no M6 power shape over one of the arm's macros touches. A
# track is usable where its wire keeps the layer's spacing from every power
# shape and obstruction.
proc power_boxes {layer_name} {
  set boxes {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {$layer_name ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

set tech [ord::get_db_tech]
set track_layers [dict create]
foreach name {M5 M6} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no $name track grid"
    set tracks {}
  } elseif {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  dict set track_layers $name [list $layer [lsort -integer $tracks] \
    [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}] [power_boxes $name]]
}

# M6 band of each arm, over its macros
set arm_macros [dict create se {} nw {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set side [region [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$side in {se nw}} {
      dict lappend arm_macros $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
lassign [dict get $track_layers M6] m6 m6_tracks m6_keep m6_power
set bands [dict create]
foreach side {se nw} {
  set macros [dict get $arm_macros $side]
  if {[llength $macros] == 0} {
    fail "no macros in the $side arm for its M6 band"
    continue
  }
  set low [tcl::mathfunc::min {*}[lmap box $macros {lindex $box 1}]]
  set high [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]
  set covered {}
  foreach power $m6_power {
    lassign $power x0 y0 x1 y1
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
        lappend covered [list $y0 $y1]
        break
      }
    }
  }
  set gap {0 0}
  set edge $low
  foreach interval [concat [merge_intervals $covered] [list [list $high $high]]] {
    lassign $interval y0 y1
    if {min($y0, $high) - $edge > [lindex $gap 1] - [lindex $gap 0]} {
      set gap [list $edge [expr {min($y0, $high)}]]
    }
    set edge [expr {max($edge, $y1)}]
  }
  lassign $gap band_low band_high
  set spans [merge_intervals [lmap box $macros {list [lindex $box 0] [lindex $box 2]}]]
  set length 0
  foreach span $spans {
    incr length [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  set count 0
  foreach track $m6_tracks {
    if {$track - $m6_keep >= $band_low && $track + $m6_keep <= $band_high} {
      incr count
    }
  }
  if {$count == 0} {
    fail "no free M6 band over the $side arm's macros"
  }
  dict set bands $side [list $band_low $band_high $length $count \
    [lmap span $spans {list [lindex $span 0] $band_low [lindex $span 1] $band_high}]]
}

# M5 tracks of each area, less the stretches beside the straps
set core [$block getCoreArea]
set areas [dict create \
  corner [list [$core xMin] [$core yMin] $hub_x $hub_y] \
  se [list $hub_x [$core yMin] [$core xMax] $hub_y] \
  nw [list [$core xMin] $hub_y $hub_x [$core yMax]]]
lassign [dict get $track_layers M5] m5 m5_tracks m5_keep m5_power
set blocked [dict create]
foreach power $m5_power {
  lassign $power x0 y0 x1 y1
  set index [expr {[lsearch -sorted -integer -bisect $m5_tracks [expr {int(floor($x0 - $m5_keep))}]] + 1}]
  for {} {$index < [llength $m5_tracks] && [lindex $m5_tracks $index] < $x1 + $m5_keep} {incr index} {
    if {[lindex $m5_tracks $index] > $x0 - $m5_keep} {
      dict lappend blocked $index [list [expr {$y0 - $m5_keep}] [expr {$y1 + $m5_keep}]]
    }
  }
}
set m5_free [dict create]
dict for {area box} $areas {
  lassign $box ax0 ay0 ax1 ay1
  set count 0
  set strap 0.0
  for {set index 0} {$index < [llength $m5_tracks]} {incr index} {
    set track [lindex $m5_tracks $index]
    if {$track < $ax0 || $track >= $ax1} {
      continue
    }
    incr count
    if {[dict exists $blocked $index]} {
      foreach interval [merge_intervals [dict get $blocked $index]] {
        lassign $interval y0 y1
        set strap [expr {$strap + max(0, min($y1, $ay1) - max($y0, $ay0))}]
      }
    }
  }
  dict set m5_free $area [list $count [expr {double($count) * ($ay1 - $ay0)}] $strap]
}

# Routed M5 and M6 of every signal net inside the bands and areas, as the
# length of each wire's centre line there
set all_bus_nets [dict create]
foreach bus $buses {
  if {[dict exists $bus_nets $bus]} {
    set all_bus_nets [dict merge $all_bus_nets [dict get $bus_nets $bus]]
  }
}
set rects [dict create]
dict for {side band} $bands {
  dict set rects band_$side [lindex $band 4]
}
dict for {area box} $areas {
  dict set rects area_$area [list $box]
}
set used [dict create]
proc add_use {key bus length} {
  foreach kind [expr {$bus ? {signal bus} : {signal}}] {
    dict set ::used $key $kind [expr {[used $key $kind] + $length}]
  }
}
proc used {key kind} {
  expr {[dict exists $::used $key $kind] ? [dict get $::used $key $kind] : 0.0}
}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set bus [dict exists $all_bus_nets [$net getName]]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {$layer eq $m6} {
        set keys [dict keys $rects band_*]
      } elseif {$layer eq $m5} {
        set keys [dict keys $rects area_*]
      } else {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      if {$horizontal} {
        set across [expr {($y0 + $y1) / 2.0}]
        set start [expr {$x0 + ($y1 - $y0) / 2.0}]
        set end [expr {$x1 - ($y1 - $y0) / 2.0}]
      } else {
        set across [expr {($x0 + $x1) / 2.0}]
        set start [expr {$y0 + ($x1 - $x0) / 2.0}]
        set end [expr {$y1 - ($x1 - $x0) / 2.0}]
      }
      foreach key $keys {
        foreach rect [dict get $rects $key] {
          lassign $rect rx0 ry0 rx1 ry1
          if {$horizontal && $across >= $ry0 && $across < $ry1} {
            set length [expr {min($end, $rx1) - max($start, $rx0)}]
          } elseif {!$horizontal && $across >= $rx0 && $across < $rx1} {
            set length [expr {min($end, $ry1) - max($start, $ry0)}]
          } else {
            continue
          }
          if {$length > 0} {
            add_use $key $bus $length
          }
        }
      }
    }
  }
}
proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

puts $stream "\n## m6 band"
puts $stream [format "%-4s %7s %7s %9s %6s %11s %9s %7s %7s %7s" arm y_min y_max length_um tracks capacity_mm \
  signal_mm use_pct bus_mm bus_pct]
dict for {side band} $bands {
  lassign $band band_low band_high length count
  set capacity [expr {$count * [um $length] / 1000.0}]
  set signal [expr {[um [used band_$side signal]] / 1000.0}]
  set bus [expr {[um [used band_$side bus]] / 1000.0}]
  puts $stream [format "%-4s %7.2f %7.2f %9.2f %6d %11.2f %9.2f %7.1f %7.2f %7.1f" $side [um $band_low] [um $band_high] \
    [um $length] $count $capacity $signal [percent $signal $capacity] $bus [percent $bus $capacity]]
}

puts $stream "\n## m5 tracks"
puts $stream [format "%-6s %6s %9s %9s %8s %9s %7s %7s %7s" area tracks track_mm strap_mm free_mm signal_mm use_pct \
  bus_mm bus_pct]
dict for {area free} $m5_free {
  lassign $free count total strap
  set total [expr {[um $total] / 1000.0}]
  set strap [expr {[um $strap] / 1000.0}]
  set open [expr {$total - $strap}]
  set signal [expr {[um [used area_$area signal]] / 1000.0}]
  set bus [expr {[um [used area_$area bus]] / 1000.0}]
  puts $stream [format "%-6s %6d %9.2f %9.2f %8.2f %9.2f %7.1f %7.2f %7.1f" $area $count $total $strap $open $signal \
    [percent $signal $open] $bus [percent $bus $open]]
}
close $stream

# The written report must hold every section and one row for each hop and hub path.
proc section_text {text name} {
  regexp -- "\n## $name\n(.*?)(\n##|\$)" $text -> body
  return [expr {[info exists body] ? $body : ""}]
}
set stream [open $report_name]
set text [read $stream]
close $stream
foreach section {buses hops {hub paths} stations {planned positions} crossings {crossing positions se} {crossing positions nw}
  layers repeaters {m6 band} {m5 tracks}} {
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
set hub_names [lsort -unique [list sequencer>launch gate_state>launch capture>gate_unit \
  {*}[lmap hub $hub_paths {lindex $hub 0}]]]
foreach name $hub_names {
  if {![regexp -line "^$name +\\d+ +\\d+ " [section_text $text {hub paths}]]} {
    fail "report hub paths row $name missing"
  }
}
foreach bus $buses {
  if {![regexp -line "^$bus +\\d+ +\\d+ " $text]} {
    fail "report layers row $bus missing"
  }
}
foreach bus $buses {
  foreach group [list {*}[dict get $hop_groups $bus] all] {
    foreach mouth {se nw} {
      if {![regexp -line "^$bus +$group +both +$mouth +\\d+ " $text]} {
        fail "report crossings row $bus $group $mouth missing"
      }
    }
  }
}
foreach {section names} {buses {broadcast writeback result} {m6 band} {se nw} {m5 tracks} {corner se nw}} {
  foreach name $names {
    if {![regexp -line "^$name +\\d" [section_text $text $section]]} {
      fail "report $section row $name missing"
    }
  }
}
foreach group {launch se_down nw_down se_up nw_up capture capture_se capture_nw} {
  if {![regexp -line "^$group +\\d+ " $text]} {
    fail "report stations row $group missing"
  }
}

puts $text
if {[llength $failures] > 0} {
  puts "BUS HOPS FAIL: [llength $failures] failures"
  exit 1
}
puts "BUS HOPS PASS: [llength $hops] hops, [llength $hub_paths] hub paths"
