# Hand-off views of the routed block and their read-back

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "write"}]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc finish {title} {
  if {$::failures > 0} {
    puts "$title FAIL ($::failures)"
    exit 1
  }
  puts "$title PASS"
  exit 0
}

proc need_file {name} {
  if {$name eq "" || ![file isfile $name] || [file size $name] == 0} {
    fail "missing or empty file '$name'"
    return 0
  }
  return 1
}

# Port bits of the top module as {name direction}, from the netlist's declarations
proc netlist_ports {netlist top} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set start [string first "module $top " $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "endmodule" $text $start]
  set ports {}
  foreach {- direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} [string range $text $start $end]] {
    if {$msb eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  return $ports
}

# Whether the boxes {x0 y0 x1 y1} cover the rectangle, by vertical slabs
proc covered {rectangle boxes} {
  lassign $rectangle left bottom right top
  set edges [list $left $right]
  foreach box $boxes {
    foreach x [list [lindex $box 0] [lindex $box 2]] {
      if {$x > $left && $x < $right} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $x0 && $bx1 >= $x1 && $by1 > $bottom && $by0 < $top} {
        lappend spans [list $by0 $by1]
      }
    }
    set reach $bottom
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $reach} {
        break
      }
      set reach [expr {max($reach, [lindex $span 1])}]
    }
    if {$reach < $top} {
      return 0
    }
  }
  return 1
}

set top hokkaido_nr

# Views of one corner
if {$step eq "write"} {
  set corner $::env(VIEWS_CORNER)
  set liberty_file $::env(VIEWS_LIBERTY)
  set lef_file [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : ""}]
  set_thread_count $::env(VIEWS_THREADS)
  foreach name [list $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) {*}$::env(VIEWS_LIBS)] {
    need_file $name
  }
  if {$failures > 0} {
    finish "VIEWS $corner"
  }

  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_db $::env(VIEWS_DB)

  set block [ord::get_db_block]
  set unlinked {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
      lappend unlinked $master
    }
  }
  if {[llength $unlinked] > 0} {
    fail "no $corner Liberty for [join $unlinked {, }]"
    finish "VIEWS $corner"
  }

  # abstract
  # The floorplan blocks the notch on every layer, so the abstract carries the L as obstructions over the
  # notch. The kit's technology LEF has no OVERLAP layer for a rectilinear outline.
  if {$lef_file ne ""} {
    write_abstract_lef $lef_file
    need_file $lef_file
  }

  # timing model
  # The SDC has no driving cell on the inputs, since the model would count that cell into every arc.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
  write_timing_model -library_name ${top}_$corner -cell_name $top $liberty_file
  need_file $liberty_file

  # clock-to-output on the layout, derated, for comparison with the model
  foreach side {max min} {
    set arrivals {}
    foreach path [find_timing_paths -to [get_ports {gain_tdata[*]}] -path_delay $side -group_path_count 64 \
        -endpoint_path_count 1] {
      lappend arrivals [get_property $path arrival]
    }
    if {[llength $arrivals] != 32} {
      fail "$side paths reach [llength $arrivals] of the 32 gain_tdata outputs on the layout"
      continue
    }
    puts [format "FIGURE layout %s gain_tdata clock_to_output_%s_ps %.1f" $corner $side \
      [tcl::mathfunc::$side {*}$arrivals]]
  }
  finish "VIEWS $corner"
}

# Abstract read back with the technology LEF alone
if {$step eq "check_lef"} {
  set lef_file $::env(VIEWS_LEF)
  foreach name [list $::env(VIEWS_TECH_LEF) $lef_file $::env(VIEWS_NETLIST)] {
    need_file $name
  }
  if {$failures > 0} {
    finish "VIEWS LEF CHECK"
  }
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $lef_file

  set db [ord::get_db]
  set master [$db findMaster $top]
  if {$master eq "NULL"} {
    fail "$lef_file has no macro $top"
    finish "VIEWS LEF CHECK"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$top is of class [$master getType], not BLOCK"
  }
  set micron [[$db getTech] getDbUnitsPerMicron]

  # outline
  set outline [lmap value $::env(VIEWS_OUTLINE) {expr {round($value * $micron)}}]
  set xs [lsort -integer -unique [lmap {x y} $outline {set x}]]
  set ys [lsort -integer -unique [lmap {x y} $outline {set y}]]
  if {[lindex $xs 0] != 0 || [lindex $ys 0] != 0 || [$master getWidth] != [lindex $xs end] ||
      [$master getHeight] != [lindex $ys end]} {
    fail "size [expr {[$master getWidth] / double($micron)}] x [expr {[$master getHeight] / double($micron)}]\
      does not match the outline's bounding box"
  }
  puts [format "size %.3f x %.3f um" [expr {[$master getWidth] / double($micron)}] \
    [expr {[$master getHeight] / double($micron)}]]

  # Every cell of the bounding box that lies outside the outline must be obstructed on every routing layer.
  set count [llength $outline]
  set outside {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set px [expr {($x0 + $x1) / 2.0}]
      set py [expr {($y0 + $y1) / 2.0}]
      set inside 0
      for {set i 0} {$i < $count} {incr i 2} {
        set j [expr {($i + 2) % $count}]
        lassign [lrange $outline $i $i+1] ax ay
        lassign [lrange $outline $j $j+1] bx by
        if {($ay > $py) != ($by > $py) && $px < $ax + ($py - $ay) * ($bx - $ax) / double($by - $ay)} {
          set inside [expr {!$inside}]
        }
      }
      if {!$inside} {
        lappend outside [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {[llength $outside] == 0} {
    fail "the outline '$::env(VIEWS_OUTLINE)' leaves no part of its bounding box out"
  }
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set routing_layers {}
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
  }
  foreach layer $routing_layers {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach rectangle $outside {
      if {![covered $rectangle $boxes]} {
        fail "$layer is not obstructed over [lmap value $rectangle {expr {$value / double($micron)}}] um"
      }
    }
  }
  puts "outside the outline: [llength $outside] rectangles, checked on [join $routing_layers {, }]"

  # pins
  set ports [netlist_ports $::env(VIEWS_NETLIST) $top]
  if {[llength $ports] == 0} {
    fail "no ports of $top in $::env(VIEWS_NETLIST)"
  }
  set missing {}
  foreach port $ports {
    lassign $port name direction
    set term [$master findMTerm $name]
    if {$term eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[string tolower [$term getIoType]] ne $direction} {
      fail "pin $name is [$term getIoType], the netlist has $direction"
    }
    set shapes 0
    foreach pin [$term getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    if {$shapes == 0} {
      fail "pin $name has no shape"
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] ports have no pin: [join [lrange $missing 0 9] {, }]"
  }
  puts "pins: [llength [$master getMTerms]] in the abstract, [llength $ports] ports in the netlist"
  finish "VIEWS LEF CHECK"
}

# Timing model read back: ports, and clock-to-output arcs of the gain and AHB outputs
if {$step eq "check_lib"} {
  set liberty_file $::env(VIEWS_LIBERTY)
  foreach name [list $liberty_file $::env(VIEWS_NETLIST)] {
    need_file $name
  }
  if {$failures > 0} {
    finish "VIEWS LIBERTY CHECK"
  }
  read_liberty $liberty_file
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    fail "$liberty_file has [llength $cells] cells named $top"
    finish "VIEWS LIBERTY CHECK"
  }
  set library [get_name [get_property $cells library]]

  set ports [netlist_ports $::env(VIEWS_NETLIST) $top]
  if {[llength $ports] == 0} {
    fail "no ports of $top in $::env(VIEWS_NETLIST)"
    finish "VIEWS LIBERTY CHECK"
  }
  set model_pins [dict create]
  foreach pin [get_lib_pins -quiet $library/$top/*] {
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  set missing {}
  foreach port $ports {
    lassign $port name direction
    if {![dict exists $model_pins $name]} {
      lappend missing $name
    } elseif {[dict get $model_pins $name] ne $direction} {
      fail "pin $name is [dict get $model_pins $name], the netlist has $direction"
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] ports have no pin: [join [lrange $missing 0 9] {, }]"
  }
  set names [lmap port $ports {lindex $port 0}]
  set extra {}
  foreach name [dict keys $model_pins] {
    if {$name ni $names} {
      lappend extra $name
    }
  }
  if {[llength $extra] > 0} {
    fail "pins that the netlist lacks: [join [lrange $extra 0 9] {, }]"
  }
  puts "pins: [dict size $model_pins] in $library, [llength $ports] ports in the netlist"
  if {[llength $missing] > 0} {
    finish "VIEWS LIBERTY CHECK"
  }

  # The model goes into a wrapper of the same ports, linked from Liberty alone.
  set wrapper_file $::env(VIEWS_WRAPPER)
  set buses [dict create]
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set buses $base [list $direction [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]]
    } else {
      dict set buses $name [list $direction -1]
    }
  }
  set stream [open $wrapper_file w]
  puts $stream "module ${top}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name shape} $buses {
    lassign $shape direction msb
    puts $stream [expr {$msb < 0 ? " $direction $name;" : " $direction \[$msb:0\] $name;"}]
  }
  puts $stream " $top u_block ([join [lmap name [dict keys $buses] {string cat ".$name" "($name)"}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper_file
  link_design ${top}_wrapper

  # Only arrivals are read, so the periods are arbitrary. Propagated clocks keep the model's own tree delay.
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 1000 [get_ports hclk]
  set_propagated_clock [all_clocks]
  set_load 10 [all_outputs]
  set outputs [dict create \
    clk [get_ports {gain_tdata[*] gain_tvalid gain_tlast}] \
    hclk [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]]
  dict for {clock group} $outputs {
    set_output_delay 0 -clock $clock $group
  }

  set arrivals [dict create]
  dict for {clock group} $outputs {
    foreach port $group {
      set name [get_full_name $port]
      set arcs [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$name]]
      if {"Reg Clk to Q" ni [lmap arc $arcs {$arc role}]} {
        fail "no clock-to-output arc from $clock to $name"
      }
      foreach side {max min} {
        set path [find_timing_paths -to $port -path_delay $side]
        if {[llength $path] != 1 || [get_name [get_property $path startpoint_clock]] ne $clock} {
          fail "no $side path from $clock to $name"
          continue
        }
        dict lappend arrivals $side,[regsub {\[\d+\]$} $name {}] [get_property $path arrival]
      }
    }
  }
  set corner [regsub "^${top}_" $library {}]
  foreach key [lsort [dict keys $arrivals]] {
    lassign [split $key ,] side name
    set values [dict get $arrivals $key]
    puts [format "FIGURE model %s %s clock_to_output_%s_ps %.1f (%d bits)" $corner $name $side \
      [tcl::mathfunc::$side {*}$values] [llength $values]]
  }
  finish "VIEWS LIBERTY CHECK"
}

fail "unknown step '$step'"
finish "VIEWS"
