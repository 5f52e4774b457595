# Routed layout against the open items: router violations, unrouted nets, slack

set design $::env(DESIGN_NAME)
set failures 0

proc read_file {name} {
  if {![file readable $name]} {
    puts "FAIL cannot read $name"
    exit 1
  }
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}

# Open items: NAME:CHECK[:ITEM] rows, and keys of the project's own checks,
# which have no colon
set pending {}
set own {}
foreach line [split [read_file $::env(PENDING)] "\n"] {
  set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
  if {$key eq "" || [string match #* $key]} {
    continue
  }
  if {[string first : $key] < 0} {
    lappend own $key
    continue
  }
  set parts [split $key :]
  lappend pending [list [lindex $parts 0] [lindex $parts 1] [join [lrange $parts 2 end] :]]
}

proc listed {key} {
  if {[string first : $key] < 0} {
    return [expr {$key in $::own}]
  }
  lassign [split $key :] name check
  set item [join [lrange [split $key :] 2 end] :]
  foreach row $::pending {
    lassign $row row_name row_check row_item
    if {[string match $row_name $name] && $row_check eq $check && ($row_item eq "" || [string match $row_item $item])} {
      return 1
    }
  }
  return 0
}

proc miss {key message} {
  if {[listed $key]} {
    puts "LISTED $key: $message"
  } else {
    puts "FAIL $key: $message"
    incr ::failures
  }
}

# Router violations, by type and layer, from a fresh run of the router's
# checker on the final database. The router's own report leaves out what it
# counts as fixed, such as supply straps, which a sign-off still sees.
read_db $::env(STAGE_ODB)
drt::check_drc -output_file $::env(DRC_REPORT)
set violations [dict create]
set type ""
foreach line [split [read_file $::env(DRC_REPORT)] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^violation type:\s*(.+)$} $line -> type]} {
    set type [string map {" " _} [string trim $type]]
  } elseif {[regexp {^\s*(srcs|comment):} $line]} {
    continue
  } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
    dict incr violations "rules/$type/$layer"
  } else {
    puts "FAIL router report: unread line '$line'"
    incr failures
  }
}
# Sign-off's routing check leaves spacing between supply wires to its DRC, so
# these markers go under keys of the project's own, without a colon.
dict for {item count} $violations {
  miss "router_[string map {/ _} $item]" "$count router violations"
}
puts "Router violations: [tcl::mathop::+ 0 {*}[dict values $violations]]"

# Unrouted nets: a signal net with two or more pins and no wire
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  miss "$design:routing:opens" "[llength $unrouted] unrouted nets, such as [join [lrange $unrouted 0 4] {, }]"
}
puts "Unrouted nets: [llength $unrouted]"

# Slack from the final timing report: setup at the slow corner, hold at the fast
set seen [dict create]
foreach line [split [read_file $::env(TIMING_REPORT)] "\n"] {
  if {[string match "clock-pin slew*" $line]} {
    break
  }
  if {[string trim $line] eq "" || [string match #* $line] || [string match corner* $line]} {
    continue
  }
  if {[llength $line] != 6 || ![string is double [lindex $line 3]] || ![string is double [lindex $line 4]]} {
    puts "FAIL timing report: unread line '$line'"
    incr failures
    continue
  }
  lassign $line corner check group worst total count
  if {($corner eq "slow" && $check eq "setup") || ($corner eq "fast" && $check eq "hold")} {
    dict set seen $corner 1
    if {$worst < 0} {
      miss "$design:slack:$check/func/$corner" [format "%s %.1f ps worst, %.1f ps total, %d ends" $group $worst $total $count]
    }
  }
}
foreach corner {slow fast} {
  if {![dict exists $seen $corner]} {
    puts "FAIL timing report: no rows for the $corner corner"
    incr failures
  }
}

if {$failures > 0} {
  puts "Route check: $failures failures"
  exit 1
}
puts "Route check: passed"
