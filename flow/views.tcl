# Hand-off views of the routed block and their read-back

set step [expr {[info exists ::env(VIEWS_STEP)] ? $::env(VIEWS_STEP) : "model"}]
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

proc read_text {name} {
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text {name text} {
  set stream [open $name w]
  puts -nonewline $stream $text
  close $stream
}

# Port bits of the top module as {name direction}, from the netlist's declarations
proc netlist_ports {netlist top} {
  set text [read_text $netlist]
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

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0
  }
  return [expr {$width * $height}]
}

# The outline {x0 y0 x1 y1 ...} split on its own grid into the rectangles inside and outside it, the inside ones
# joined into horizontal slabs
proc outline_cells {outline} {
  set xs [lsort -integer -unique [lmap {x y} $outline {set x}]]
  set ys [lsort -integer -unique [lmap {x y} $outline {set y}]]
  set count [llength $outline]
  set inside {}
  set outside {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set run {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set px [expr {($x0 + $x1) / 2.0}]
      set py [expr {($y0 + $y1) / 2.0}]
      set in 0
      for {set i 0} {$i < $count} {incr i 2} {
        set j [expr {($i + 2) % $count}]
        lassign [lrange $outline $i $i+1] ax ay
        lassign [lrange $outline $j $j+1] bx by
        if {($ay > $py) != ($by > $py) && $px < $ax + ($py - $ay) * ($bx - $ax) / double($by - $ay)} {
          set in [expr {!$in}]
        }
      }
      if {!$in} {
        lappend outside [list $x0 $y0 $x1 $y1]
        if {$run ne ""} {
          lappend inside $run
          set run {}
        }
      } elseif {$run eq ""} {
        set run [list $x0 $y0 $x1 $y1]
      } else {
        lset run 2 $x1
      }
    }
    if {$run ne ""} {
      lappend inside $run
    }
  }
  return [list $inside $outside]
}

# Edges of the outline {x0 y0 x1 y1 ...}, each as {x0 y0 x1 y1}
proc outline_edges {outline} {
  set edges {}
  set count [llength $outline]
  for {set i 0} {$i < $count} {incr i 2} {
    set j [expr {($i + 2) % $count}]
    lassign [lrange $outline $i $i+1] ax ay
    lassign [lrange $outline $j $j+1] bx by
    lappend edges [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
  }
  return $edges
}

# {distance corridor} for each edge that the rectangle faces within reach, the corridor being the strip between
proc edge_corridors {rectangle edges reach} {
  lassign $rectangle x0 y0 x1 y1
  set found {}
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$ex0 == $ex1 && $y1 > $ey0 && $y0 < $ey1} {
      set distance [expr {min(abs($x0 - $ex0), abs($x1 - $ex0))}]
      set corridor [expr {$x1 <= $ex0 ? [list $x1 $y0 $ex0 $y1] : [list $ex0 $y0 $x0 $y1]}]
    } elseif {$ey0 == $ey1 && $x1 > $ex0 && $x0 < $ex1} {
      set distance [expr {min(abs($y0 - $ey0), abs($y1 - $ey0))}]
      set corridor [expr {$y1 <= $ey0 ? [list $x0 $y1 $x1 $ey0] : [list $x0 $ey0 $x1 $y0]}]
    } else {
      continue
    }
    if {$distance <= $reach} {
      lappend found [list $distance $corridor]
    }
  }
  return $found
}

# The rectangle less the cut, as up to four rectangles
proc subtract {rectangle cut} {
  if {[overlap_area $rectangle $cut] == 0} {
    return [list $rectangle]
  }
  lassign $rectangle x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  set pieces {}
  if {$cy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $cy0]
  }
  if {$cy1 < $y1} {
    lappend pieces [list $x0 $cy1 $x1 $y1]
  }
  set low [expr {max($y0, $cy0)}]
  set high [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} {
    lappend pieces [list $x0 $low $cx0 $high]
  }
  if {$cx1 < $x1} {
    lappend pieces [list $cx1 $low $x1 $high]
  }
  return $pieces
}

proc microns {value micron} {
  return [format %.3f [expr {$value / double($micron)}]]
}

set top hokkaido_nr
set overlap_layer OVERLAP

# Abstract with the L as overlap shapes
if {$step eq "abstract"} {
  set lef_file $::env(VIEWS_LEF)
  set addition_file $::env(VIEWS_TECH_ADDITION)
  if {![need_file $::env(VIEWS_DB)]} {
    finish "VIEWS ABSTRACT"
  }
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$tech getDbUnitsPerMicron]

  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend outline {*}$point
  }
  if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
  }
  lassign [outline_cells $outline] inside outside
  if {[llength $outside] == 0} {
    fail "the die area is a rectangle, so the block has no notch to leave free"
    finish "VIEWS ABSTRACT"
  }
  set existing [$tech findLayer $overlap_layer]
  if {$existing ne "NULL" && [$existing getType] ne "OVERLAP"} {
    fail "the technology already has a layer $overlap_layer of type [$existing getType]"
    finish "VIEWS ABSTRACT"
  }

  # The floorplan fills the notch with obstructions on every layer, and the abstract writer blocks whatever lies
  # outside a rectilinear die. Both are dropped from this session's copy, which is never saved, so that the
  # obstructions come from the block's own shapes and the outline is carried by the overlap shapes alone.
  set dropped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area 0
    foreach cell $inside {
      incr area [overlap_area $rectangle $cell]
    }
    if {$area == 0} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  set die [$block getDieArea]
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set raw_file $lef_file.raw
  write_abstract_lef $raw_file
  if {![need_file $raw_file]} {
    finish "VIEWS ABSTRACT"
  }

  # Pins on the notch's edges stand back from it, and the abstract writer turns the end of a pin's own wire
  # beyond the pin into an obstruction between pin and edge, which would cut the pin off from the top's wiring.
  # Nothing but the pin's own net can lie in that strip, since other metal would short to the pin or break the
  # spacing that the router kept to the notch, so the strip is cleared of obstructions on the pin's layer.
  set reach [expr {round($::env(VIEWS_PIN_REACH) * $micron)}]
  set edges [outline_edges $outline]
  set corridors [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach found [edge_corridors $rectangle $edges $reach] {
          lassign $found distance corridor
          if {$distance > 0} {
            dict lappend corridors [[$box getTechLayer] getName] $corridor
          }
        }
      }
    }
  }

  set shapes "    LAYER $overlap_layer ;\n"
  foreach cell $inside {
    append shapes "      RECT [join [lmap value $cell {microns $value $micron}] { }] ;\n"
  }
  set lines [split [read_text $raw_file] "\n"]
  set macro [lsearch -regexp $lines "^MACRO $top\\s*$"]
  set macro_end [lsearch -regexp $lines "^END $top\\s*$"]
  if {$macro < 0 || $macro_end < $macro} {
    fail "$raw_file has no macro $top"
    finish "VIEWS ABSTRACT"
  }
  set cleared 0
  set layer_name ""
  set inside_obstructions 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside_obstructions 1
    } elseif {$inside_obstructions && [regexp {^\s*END\s*$} $line]} {
      set inside_obstructions 0
    } elseif {$inside_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    } elseif {$inside_obstructions && [dict exists $corridors $layer_name] &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]]
      foreach corridor [dict get $corridors $layer_name] {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $corridor}]]
      }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]} {
        incr cleared
        foreach piece $pieces {
          lappend kept "${indent}RECT [join [lmap value $piece {microns $value $micron}] { }] ;"
        }
        continue
      }
    }
    lappend kept $line
  }
  set lines $kept
  set macro [lsearch -regexp $lines "^MACRO $top\\s*$"]
  set macro_end [lsearch -regexp $lines "^END $top\\s*$"]
  set obstructions [lsearch -regexp [lrange $lines $macro $macro_end] {^\s*OBS\s*$}]
  if {$obstructions < 0} {
    set lines [linsert $lines $macro_end "  OBS\n[string trimright $shapes]\n  END"]
  } else {
    set lines [linsert $lines [expr {$macro + $obstructions + 1}] [string trimright $shapes]]
  }
  write_text $lef_file [join $lines "\n"]
  file delete $raw_file

  write_text $addition_file [join [list \
    "# Technology addition for the $top abstract, written by make views: the overlap layer whose shapes give the" \
    "# block's L outline. It must be part of the technology before the abstract is read." \
    "VERSION 5.8 ;" \
    "" \
    "LAYER $overlap_layer" \
    "  TYPE OVERLAP ;" \
    "END $overlap_layer" \
    "" \
    "END LIBRARY" ""] "\n"]
  need_file $lef_file
  need_file $addition_file
  puts "abstract: [llength $inside] overlap shapes, $dropped notch obstructions of the floorplan left out,\
    $cleared obstructions cut back from [llength [concat {*}[dict values $corridors]]] pin strips"
  finish "VIEWS ABSTRACT"
}

# Hand-off constraints of one grade, mode and corner, the project's SDC in plain SDC
if {$step eq "sdc"} {
  set grade $::env(VIEWS_GRADE)
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set project_sdc $::env(VIEWS_PROJECT_SDC)
  set handoff_sdc $::env(VIEWS_HANDOFF_SDC)
  set helper $::env(VIEWS_SDC_HELPER)
  foreach name [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $project_sdc {*}$::env(VIEWS_LIBS)] {
    need_file $name
  }
  if {$failures > 0} {
    finish "VIEWS SDC $grade $mode $corner"
  }
  set_thread_count $::env(VIEWS_THREADS)
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top

  # SPEF before the SDC, as at sign-off, since at_mean_arrival picks its register on the timing as it stands
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $project_sdc

  # The project's SDC is replayed in a second interpreter whose SDC commands only record their words and line.
  # Object queries come back as their own text, and at_mean_arrival as a mark that is resolved below.
  set replay [interp create]
  set records {}
  proc record {line name args} {
    lappend ::records [list $line $name $args]
  }
  proc helper_source {helper name} {
    if {[file normalize $name] ne [file normalize $helper]} {
      error "the constraints source $name, which the hand-off cannot carry"
    }
  }
  $replay alias record record
  $replay eval {rename source replay_source}
  $replay alias source helper_source $helper
  set stub {
    set frame [info frame -1]
    if {![dict exists $frame line]} {
      error "NAME: no line number"
    }
    record [dict get $frame line] NAME {*}$args
  }
  foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
      set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_disable_timing
      set_driving_cell set_load set_input_transition set_max_transition set_max_capacitance set_max_fanout
      set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path} {
    $replay eval [list proc $name args [string map [list NAME $name] $stub]]
  }
  $replay eval {
    proc object_query {name arguments} {
      set words [list $name]
      foreach word $arguments {
        set word [regsub -all {\s+} [string trim $word] { }]
        lappend words [expr {[string match -* $word] || $word eq "" ? $word : "{$word}"}]
      }
      return "\[[join $words { }]\]"
    }
  }
  foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_clocks all_inputs all_outputs
      all_registers} {
    $replay eval [list proc $name args "object_query $name \$args"]
  }
  $replay eval {
    proc at_mean_arrival {clock} {
      return [list -clock $clock -mean_arrival_of $clock]
    }
    proc mean_clock_arrival {args} {
      error "mean_clock_arrival is not resolved for the hand-off; use at_mean_arrival"
    }
  }
  if {[catch {$replay eval [list replay_source $project_sdc]} message]} {
    fail "replay of $project_sdc: $message"
    finish "VIEWS SDC $grade $mode $corner"
  }
  interp delete $replay

  # Each clock's reference register, as the project's SDC chose it at this corner, and its early and late arrival
  set references [dict create]
  foreach record $records {
    set words [lindex $record 2]
    set at [lsearch -exact $words -mean_arrival_of]
    if {$at < 0} {
      continue
    }
    set clock [lindex $words $at+1]
    if {[dict exists $references $clock]} {
      continue
    }
    set pin [lindex [at_mean_arrival $clock] end]
    if {[catch {get_full_name $pin} pin_name]} {
      fail "at_mean_arrival $clock gives no reference pin; is the clock tree in the netlist?"
      continue
    }
    with_output_to_variable arrival [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $arrival -> early late]} {
      fail "no rising arrival of $clock at $pin_name in '[string trim $arrival]'"
      continue
    }
    dict set references $clock [list $pin_name $early $late]
  }
  if {$failures > 0} {
    finish "VIEWS SDC $grade $mode $corner"
  }

  proc number {value} {
    if {![string is double -strict $value] || [string is integer -strict $value]} {
      return $value
    }
    set text [format %.3f $value]
    if {[string first . $text] >= 0} {
      set text [string trimright [string trimright $text 0] .]
    }
    return [expr {$text eq "-0" ? 0 : $text}]
  }

  # set_input_delay and set_output_delay with the reference arrival added to the delay. An input is launched
  # late for setup and early for hold; an output is captured early for setup and late for hold.
  proc resolve_delay {name words references} {
    if {$name ni {set_input_delay set_output_delay} || "-mean_arrival_of" ni $words} {
      return [list [concat $name $words]]
    }
    set clock ""
    set reference ""
    set sides {}
    set flags {}
    set positional {}
    for {set i 0} {$i < [llength $words]} {incr i} {
      set word [lindex $words $i]
      switch -- $word {
        -clock { set clock [lindex $words [incr i]] }
        -mean_arrival_of { set reference [lindex $words [incr i]] }
        -max - -min { lappend sides [string range $word 1 end] }
        -rise - -fall - -add_delay { lappend flags $word }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            error "$name $word is not resolved for the hand-off"
          }
          lappend positional $word
        }
      }
    }
    if {[llength $positional] != 2} {
      error "$name $words: expected a delay and one object list"
    }
    lassign $positional delay objects
    lassign [dict get $references $reference] pin early late
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    set commands {}
    foreach side $sides {
      if {$name eq "set_input_delay"} {
        set value [expr {$delay + ($side eq "max" ? $late : $early)}]
      } else {
        set value [expr {$delay - ($side eq "max" ? $early : $late)}]
      }
      lappend commands [concat $name -clock $clock -$side {*}$flags [number $value] [list $objects]]
    }
    return $commands
  }

  set source_lines [split [read_text $project_sdc] "\n"]
  set title [lindex $source_lines 0]
  set body {}
  set last_clock -1
  for {set index 0} {$index < [llength $records]} {incr index} {
    if {[lindex $records $index 1] in {create_clock create_generated_clock}} {
      set last_clock $index
    }
  }
  # comments from the end of the file's title block on
  set from 0
  while {$from < [llength $source_lines] && [string match #* [string trim [lindex $source_lines $from]]]} {
    incr from
  }
  set index 0
  foreach record $records {
    lassign $record line name words
    set blank 0
    for {set at $from} {$at < $line - 1} {incr at} {
      set text [string trim [lindex $source_lines $at]]
      if {$text eq ""} {
        set blank 1
      } elseif {[string match #* $text]} {
        if {$blank} {
          lappend body ""
          set blank 0
        }
        lappend body $text
      }
    }
    set from $line
    set words [lmap word $words {expr {[string match {\[*\]} $word] ? $word : [number $word]}}]
    if {[catch {resolve_delay $name $words $references} commands]} {
      fail "line $line of $project_sdc: $commands"
      continue
    }
    foreach command $commands {
      lappend body [join [lmap word $command {
        expr {[string match {\[*\]} $word] || ![regexp {[\s\[\]{}$"]} $word] ? $word : "{$word}"}
      }] { }]
    }
    if {$index == $last_clock} {
      lappend body "# The tree is built, so every clock is propagated."
      lappend body "set_propagated_clock \[all_clocks\]"
    }
    incr index
  }
  if {$failures > 0} {
    finish "VIEWS SDC $grade $mode $corner"
  }

  set header [list \
    "[string trimright [regsub {\s*\(.*\)\s*$} $title {}]], grade $grade at the $corner corner, hand-off constraints\
      (times in ps, loads in fF)" \
    "# Written by make views from [file tail $project_sdc] on the routed layout, with the engine clock at\
      $::env(CLK_PERIOD_PS) ps." \
    "# The port budgets count from each clock's arrival at the register nearest its mean arrival at this corner," \
    "# resolved to numbers here: inputs add the late arrival to -max and the early one to -min, outputs subtract" \
    "# the early one from -max and the late one from -min." \
    "#" \
    "# clock  reference register clock pin  early  late (ps)"]
  dict for {clock reference} $references {
    lassign $reference pin early late
    lappend header "#   $clock  $pin  [number $early]  [number $late]"
  }
  while {[lindex $body 0] eq ""} {
    set body [lrange $body 1 end]
  }
  write_text $handoff_sdc "[join [concat $header {""} $body] "\n"]\n"
  need_file $handoff_sdc
  dict for {clock reference} $references {
    puts "reference $grade $mode $corner $clock [join $reference { }]"
  }
  puts "written: $handoff_sdc, [llength $records] constraints of [file tail $project_sdc]"
  finish "VIEWS SDC $grade $mode $corner"
}

# Timing model of one grade, mode and corner
if {$step eq "model"} {
  set grade $::env(VIEWS_GRADE)
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set liberty_file $::env(VIEWS_LIBERTY)
  set_thread_count $::env(VIEWS_THREADS)
  foreach name [list $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF) {*}$::env(VIEWS_LIBS)] {
    need_file $name
  }
  if {$failures > 0} {
    finish "VIEWS MODEL $grade $mode $corner"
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
    finish "VIEWS MODEL $grade $mode $corner"
  }

  # The SDC has no driving cell on the inputs, since the model would count that cell into every arc.
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
  write_timing_model -library_name ${top}_${grade}_${mode}_$corner -cell_name $top $liberty_file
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
    puts [format "FIGURE layout %s_%s_%s gain_tdata clock_to_output_%s_ps %.1f" $grade $mode $corner $side \
      [tcl::mathfunc::$side {*}$arrivals]]
  }
  finish "VIEWS MODEL $grade $mode $corner"
}

# Abstract read back with the technology LEF and the overlap addition alone
if {$step eq "check_lef"} {
  set lef_file $::env(VIEWS_LEF)
  set addition_file $::env(VIEWS_TECH_ADDITION)
  foreach name [list $::env(VIEWS_TECH_LEF) $addition_file $lef_file $::env(VIEWS_NETLIST)] {
    need_file $name
  }
  if {$failures > 0} {
    finish "VIEWS LEF CHECK"
  }

  # Some readers add layers from a second technology file. The others need the layer inside the technology LEF,
  # so a run-time copy gets the addition in front of its END LIBRARY.
  if {$::env(VIEWS_TECH_MERGE)} {
    set tech_lines [split [read_text $::env(VIEWS_TECH_LEF)] "\n"]
    set addition_lines [split [read_text $addition_file] "\n"]
    set end [lsearch -regexp $tech_lines {^END LIBRARY}]
    set first [lsearch -regexp $addition_lines {^LAYER \S+}]
    set last [lsearch -regexp $addition_lines "^END [lindex [lindex $addition_lines $first] 1]\\s*$"]
    if {$end < 0 || $first < 0 || $last < $first} {
      fail "no LAYER in $addition_file or no END LIBRARY in $::env(VIEWS_TECH_LEF)"
      finish "VIEWS LEF CHECK"
    }
    set merged_file $::env(VIEWS_TECH_MERGED)
    write_text $merged_file [join [concat [lrange $tech_lines 0 $end-1] [lrange $addition_lines $first $last] {""} \
      [lrange $tech_lines $end end]] "\n"]
    read_lef $merged_file
  } else {
    read_lef $::env(VIEWS_TECH_LEF)
    read_lef -tech $addition_file
  }
  read_lef $lef_file

  set db [ord::get_db]
  set tech [$db getTech]
  set layer [$tech findLayer $overlap_layer]
  if {$layer eq "NULL" || [$layer getType] ne "OVERLAP"} {
    fail "the technology has no overlap layer $overlap_layer after reading $addition_file"
  }
  set master [$db findMaster $top]
  if {$master eq "NULL"} {
    fail "$lef_file has no macro $top"
    finish "VIEWS LEF CHECK"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$top is of class [$master getType], not BLOCK"
  }
  set micron [$tech getDbUnitsPerMicron]

  # outline
  set outline [lmap value $::env(VIEWS_OUTLINE) {expr {round($value * $micron)}}]
  lassign [outline_cells $outline] inside outside
  set xs [lsort -integer -unique [lmap {x y} $outline {set x}]]
  set ys [lsort -integer -unique [lmap {x y} $outline {set y}]]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[lindex $xs 0] != 0 || [lindex $ys 0] != 0 || $width != [lindex $xs end] || $height != [lindex $ys end]} {
    fail "size [microns $width $micron] x [microns $height $micron] does not match the outline's bounding box"
  }
  puts "size [microns $width $micron] x [microns $height $micron] um"
  if {[llength $outside] == 0} {
    fail "the outline '$::env(VIEWS_OUTLINE)' leaves no part of its bounding box out"
  }

  # The overlap shapes must lie inside the outline and cover all of it.
  set shapes [dict create]
  foreach box [$master getObstructions] {
    dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set overlaps [expr {[dict exists $shapes $overlap_layer] ? [dict get $shapes $overlap_layer] : {}}]
  if {[llength $overlaps] == 0} {
    fail "the abstract has no shape on $overlap_layer"
  }
  foreach box $overlaps {
    lassign $box x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      fail "overlap shape [lmap value $box {microns $value $micron}] um reaches out of the bounding box"
    }
    foreach rectangle $outside {
      if {[overlap_area $box $rectangle] > 0} {
        fail "overlap shape [lmap value $box {microns $value $micron}] um reaches into\
          [lmap value $rectangle {microns $value $micron}] um, outside the outline"
      }
    }
  }
  foreach rectangle $inside {
    if {![covered $rectangle $overlaps]} {
      fail "the overlap shapes leave part of [lmap value $rectangle {microns $value $micron}] um uncovered"
    }
  }
  puts "outline: [llength $overlaps] overlap shapes against [llength $inside] rectangles of the outline,\
    [llength $outside] outside it"

  # No obstruction on any layer may reach outside the outline.
  set layers {}
  dict for {name boxes} $shapes {
    if {$name eq $overlap_layer} {
      continue
    }
    lappend layers "$name [llength $boxes]"
    foreach box $boxes {
      foreach rectangle $outside {
        if {[overlap_area $box $rectangle] > 0} {
          fail "$name obstruction [lmap value $box {microns $value $micron}] um lies in the notch\
            [lmap value $rectangle {microns $value $micron}] um"
        }
      }
    }
  }
  puts "obstructions: [join $layers {, }]"

  set edges [outline_edges $outline]

  # Signal pins sit on an edge of the outline, or stand back from it by at most the pin reach with nothing
  # obstructed between, so that the top can wire up to them. Supply pins only stay inside.
  set reach [expr {round($::env(VIEWS_PIN_REACH) * $micron)}]
  set ports [netlist_ports $::env(VIEWS_NETLIST) $top]
  if {[llength $ports] == 0} {
    fail "no ports of $top in $::env(VIEWS_NETLIST)"
  }
  set missing {}
  set widest 0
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
  }
  foreach term [$master getMTerms] {
    set name [$term getName]
    set signal [expr {[$term getSigType] ni {POWER GROUND}}]
    set gap ""
    set boxes 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        incr boxes
        set layer_name [[$box getTechLayer] getName]
        set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $rectangle x0 y0 x1 y1
        foreach cell $outside {
          if {[overlap_area $rectangle $cell] > 0} {
            fail "pin $name on $layer_name [lmap value $rectangle {microns $value $micron}] um lies in the notch"
          }
        }
        if {!$signal} {
          continue
        }
        foreach found [edge_corridors $rectangle $edges $reach] {
          lassign $found distance corridor
          set blocked 0
          if {$distance > 0 && [dict exists $shapes $layer_name]} {
            foreach obstruction [dict get $shapes $layer_name] {
              if {[overlap_area $corridor $obstruction] > 0} {
                set blocked 1
              }
            }
          }
          if {!$blocked && ($gap eq "" || $distance < $gap)} {
            set gap $distance
          }
        }
      }
    }
    if {$boxes == 0} {
      fail "pin $name has no shape"
    } elseif {$signal && $gap eq ""} {
      fail "pin $name is not on an edge of the outline, or is cut off from it by an obstruction"
    } elseif {$signal} {
      set widest [expr {max($widest, $gap)}]
    }
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] ports have no pin: [join [lrange $missing 0 9] {, }]"
  }
  puts "pins: [llength [$master getMTerms]] in the abstract, [llength $ports] ports in the netlist,\
    widest gap to the edge [microns $widest $micron] um"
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

# Timing of the hand-off netlist and SPEF under one SDC at one corner. With a reference, the figures of the
# project's SDC, the hand-off SDC must first be plain SDC and then time the same.
if {$step eq "timing"} {
  set grade $::env(VIEWS_GRADE)
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set sdc_file $::env(VIEWS_SDC)
  set figures_file $::env(VIEWS_FIGURES)
  set reference_file [expr {[info exists ::env(VIEWS_REFERENCE)] ? $::env(VIEWS_REFERENCE) : ""}]
  set title "VIEWS TIMING $grade $mode $corner [file tail $sdc_file]"
  foreach name [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF) $sdc_file {*}$::env(VIEWS_LIBS)] {
    need_file $name
  }
  if {$reference_file ne ""} {
    need_file $reference_file
  }
  if {$failures > 0} {
    finish $title
  }

  # plain SDC: no sourced file, no procedure of the sign-off command, no variables, and every exception
  # with a comment above it
  if {$reference_file ne ""} {
    set previous ""
    set number 0
    foreach line [split [read_text $sdc_file] "\n"] {
      incr number
      set text [string trim $line]
      if {![string match #* $text] && [regexp {^source\s|at_mean_arrival|mean_clock_arrival|\$|\[expr|^(set|if|proc|foreach)\s} $text]} {
        fail "[file tail $sdc_file] line $number is not plain SDC: $text"
      }
      if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups)\s} $text]
          && ![string match #* $previous]} {
        fail "[file tail $sdc_file] line $number has no reason above it: $text"
      }
      if {$text ne ""} {
        set previous $text
      }
    }
  }

  set_thread_count $::env(VIEWS_THREADS)
  foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $top
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # The largest reconvergence credit on an output port's path. An output budget against a register pin earns it,
  # a budget in numbers does not.
  set figures [dict create]
  set credit 0.0
  foreach port [all_outputs] {
    foreach side {max min} {
      foreach end [find_timing_paths -to $port -path_delay $side] {
        set credit [expr {max($credit, [sta::time_sta_ui [$end crpr]])}]
      }
    }
  }
  dict set figures output_crpr_ps [format %.3f $credit]

  # whole block, without the clock reconvergence credit
  # A budget against the reference register earns the credit and a budget in numbers does not, so the two SDCs
  # time alike only with it off. Where an output path is the block's worst, its credit would otherwise show as a
  # difference that the hand-off SDC cannot remove.
  sta::set_crpr_enabled 0
  set endpoints [dict create]
  foreach {check side} {setup max hold min} {
    set worst ""
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      set pin [get_full_name [get_property $end endpoint]]
      if {![dict exists $endpoints $check,$pin]} {
        dict set endpoints $check,$pin 1
        incr count
      }
      dict set endpoints any,$pin 1
    }
    dict set figures ${check}_no_credit_ps [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    dict set figures ${check}_endpoints $count
  }
  dict set figures timed_endpoints [llength [dict keys $endpoints any,*]]

  # Unconstrained endpoints are counted on the timing graph: endpoints without a setup or a hold path. Input ports
  # are left out, because an unread input is an endpoint of the graph under the project's SDC and not under the
  # hand-off SDC, though neither times it. check_setup's own count differs in the same way, so it is kept beside
  # the count but not compared.
  set input_ports [dict create]
  foreach port [all_inputs] {
    dict set input_ports [get_full_name $port] 1
  }
  set unconstrained 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {![dict exists $endpoints any,$name] && ![dict exists $input_ports $name]} {
      incr unconstrained
    }
  }
  dict set figures unconstrained_endpoints $unconstrained

  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set listed [regexp -all -line {^\s+\S} $text]
  if {[string trim $text] eq ""} {
    set listed_count 0
  } elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> listed_count] ||
      $listed_count != $listed} {
    fail "check_setup gave '[string range [string trim $text] 0 200]', which is not understood"
    set listed_count none
  }
  dict set figures check_setup_unconstrained $listed_count

  # every port, also without the reconvergence credit
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach {check side} {setup max hold min} {
      set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $side] : \
        [find_timing_paths -to $port -path_delay $side]}]
      set slacks [lmap end $ends {get_property $end slack}]
      dict set figures port,$name,$check [expr {[llength $slacks] ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
  }
  sta::set_crpr_enabled 1

  set stream [open $figures_file w]
  dict for {key value} $figures {
    puts $stream [list $key $value]
  }
  close $stream
  foreach key {setup_no_credit_ps hold_no_credit_ps setup_endpoints hold_endpoints timed_endpoints unconstrained_endpoints
      check_setup_unconstrained output_crpr_ps} {
    puts "FIGURE $grade $mode $corner [file tail $sdc_file] $key [dict get $figures $key]"
  }

  if {$reference_file ne ""} {
    set reference [dict create]
    foreach line [split [string trim [read_text $reference_file]] "\n"] {
      dict set reference {*}$line
    }
    proc same {a b tolerance} {
      if {$a eq "none" || $b eq "none"} {
        return [expr {$a eq $b}]
      }
      return [expr {abs($a - $b) <= $tolerance}]
    }
    set tolerance $::env(VIEWS_TOLERANCE_PS)
    set ports 0
    dict for {key value} $reference {
      if {$key in {output_crpr_ps check_setup_unconstrained}} {
        continue
      }
      if {![dict exists $figures $key]} {
        fail "$key is in the project's figures but not in the hand-off's"
        continue
      }
      set other [dict get $figures $key]
      set exact [string match *_endpoints $key]
      if {![same $value $other [expr {$exact ? 0 : $tolerance}]]} {
        fail "$key: project $value, hand-off $other"
      }
      if {[string match port,* $key]} {
        incr ports
      }
    }
    foreach key [dict keys $figures port,*] {
      if {![dict exists $reference $key]} {
        fail "$key is in the hand-off's figures but not in the project's"
      }
    }
    foreach key {setup_no_credit_ps hold_no_credit_ps setup_endpoints hold_endpoints timed_endpoints unconstrained_endpoints
        check_setup_unconstrained} {
      puts [format "TABLE %-4s %-6s %-5s %-24s %12s %12s" $grade $mode $corner $key [dict get $reference $key] \
        [dict get $figures $key]]
    }
    puts "block and ports: worst slacks and $ports port slacks compared within $tolerance ps, reconvergence credit\
      off; the project's budgets give output paths up to [dict get $reference output_crpr_ps] ps of credit"
  }
  finish $title
}

fail "unknown step '$step'"
finish "VIEWS"
