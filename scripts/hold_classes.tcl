# Hold buffers of a layout by the class of path that they sit on

# Inputs: HOLD_DB (database), HOLD_BEFORE (endpoint dump before hold repair),
# HOLD_AFTER (endpoint dump of the same layout, optional), HOLD_PREFIX (name
# prefix of the repair's buffers), HOLD_REPORT (table written here).
set block_db $::env(HOLD_DB)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set errors 0

proc fail {message} {
  puts "hold-classes: $message"
  incr ::errors
}

proc plain {name} {
  string map {\\ ""} $name
}

# Endpoint dumps: pin, slack in ps, startpoint, launch and capture clock
proc read_dump {file_name} {
  set table [dict create]
  set stream [open $file_name]
  set number 0
  set expected -1
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^# hold at \S+, (\d+) endpoints} $line -> expected]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]]} {
      fail "$file_name line $number is not an endpoint line: $line"
      continue
    }
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  if {$expected < 0} {
    fail "$file_name has no header line"
  } elseif {[dict size $table] != $expected} {
    fail "$file_name holds [dict size $table] endpoints, its header says $expected"
  }
  return $table
}

set before [read_dump $::env(HOLD_BEFORE)]
set after [dict create]
if {[info exists ::env(HOLD_AFTER)] && $::env(HOLD_AFTER) ne ""} {
  set after [read_dump $::env(HOLD_AFTER)]
}

read_db $block_db
set block [ord::get_db_block]

proc is_hold {inst} {
  string match "$::prefix*" [$inst getName]
}

# Endpoints that a buffer's output reaches through further hold buffers and
# up to eight combinational cells, as pin names the way timing reports write them
proc endpoints_of {inst} {
  set found {}
  set queue [list [list $inst 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current depth
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [plain [$bterm getName]]
        }
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set load [$sink getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK"} {
          lappend found "[plain [$load getName]]/[plain [[$sink getMTerm] getName]]"
        } elseif {![dict exists $seen [$load getName]] && $depth < 8} {
          # A chain of hold buffers counts as one level, however long.
          dict set seen [$load getName] 1
          lappend queue [list $load [expr {[is_hold $load] ? $depth : $depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc class_of {endpoint start launch capture} {
  set port_end [expr {[string first / $endpoint] < 0}]
  set port_start [expr {[string first / $start] < 0}]
  set end_inst [lindex [split $endpoint /] 0]
  set pin [lindex [split $endpoint /] end]
  set inst [$::block findInst $end_inst]
  if {$port_end || $port_start} {
    return ports
  }
  if {$launch ne $capture || [string match *_sync.* $end_inst] || [string match *reset_cross* $start]
      || [string match *_sync.* $start]} {
    return crossings_resets
  }
  if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
    return sram_inputs
  }
  if {$pin eq "SI"} {
    return scan_hops
  }
  return functional
}

set classes {scan_hops sram_inputs functional ports crossings_resets}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set ends($class) [dict create]
}

# Each buffer goes to the class of its worst endpoint before repair
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  set worst ""
  foreach endpoint [endpoints_of $inst] {
    if {![dict exists $before $endpoint]} {
      fail "endpoint $endpoint of [$inst getName] is not in the dump before repair"
      continue
    }
    set slack [lindex [dict get $before $endpoint] 0]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $endpoint $slack]
    }
  }
  if {$worst eq ""} {
    fail "[$inst getName] reaches no endpoint"
    continue
  }
  set endpoint [lindex $worst 0]
  lassign [dict get $before $endpoint] slack start launch capture
  set class [class_of $endpoint $start $launch $capture]
  incr count($class)
  set master [$inst getMaster]
  set area($class) [expr {$area($class) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set ends($class) $endpoint 1
}

# Worst slack of a class's endpoints in a dump
proc worst_of {dump endpoints} {
  set worst ""
  foreach endpoint $endpoints {
    if {![dict exists $dump $endpoint]} {
      return "-"
    }
    set slack [lindex [dict get $dump $endpoint] 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# Endpoints under 0 ps and under the routed repair's margin before repair, by
# class over the whole block
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 8}]
foreach class $classes {
  set failing($class) 0
  set under($class) 0
}
dict for {endpoint fields} $before {
  lassign $fields slack start launch capture
  set class [class_of $endpoint $start $launch $capture]
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < $margin} {
    incr under($class)
  }
}

set stream [open $::env(HOLD_REPORT) w]
puts $stream "# hold buffers ($prefix*) of $block_db"
puts $stream [format "%-17s %8s %10s %10s %13s %13s %9s %9s" class buffers "area um2" endpoints \
  "worst before" "worst after" "under 0" "under $margin"]
set total_area 0.0
foreach class $classes {
  puts $stream [format "%-17s %8d %10.1f %10d %13s %13s %9d %9d" $class $count($class) $area($class) \
    [dict size $ends($class)] [worst_of $before [dict keys $ends($class)]] \
    [expr {[dict size $after] ? [worst_of $after [dict keys $ends($class)]] : "-"}] $failing($class) $under($class)]
  set total_area [expr {$total_area + $area($class)}]
}
puts $stream [format "%-17s %8d %10.1f" total $buffers $total_area]
close $stream

set stream [open $::env(HOLD_REPORT)]
puts [read $stream]
close $stream
if {$errors > 0} {
  puts "HOLD CLASSES FAIL: $errors errors"
  exit 1
}
puts "HOLD CLASSES PASS"
