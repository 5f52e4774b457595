# Slack by corner and path group, clock skew, latency and clock-pin slew

proc worst_and_total {group corner side} {
  set ends [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return [list - 0.0 0]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $ends]]
}

# Writes one table row for each corner, check and path group, and the clock
# figures below it. Times are in ps.
proc write_timing_report {file_name stage} {
  set stream [open $file_name w]
  puts $stream "# $stage"
  puts $stream [format "%-6s %-6s %-14s %10s %12s %7s" corner check group WNS TNS failing]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      foreach group [lsort [sta::path_group_names]] {
        if {$group eq "unconstrained"} {
          continue
        }
        lassign [worst_and_total $group $corner $side] worst total count
        if {$worst eq "-"} {
          continue
        }
        puts $stream [format "%-6s %-6s %-14s %10.1f %12.1f %7d" $corner $check [string map {" " _} $group] \
          $worst $total $count]
      }
    }
  }

  # Clock-pin slew over every pin of the clock network. A pin's slew is read
  # as the worst over the loaded corners, which is the slow one's.
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $stream [format "clock-pin slew: worst %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]
  close $stream

  foreach corner {slow fast} {
    set stream [open $file_name a]
    puts $stream "\n## clock skew and latency, $corner"
    close $stream
    report_clock_skew -setup -scenes $corner -digits 1 >> $file_name
    report_clock_skew -hold -scenes $corner -digits 1 >> $file_name
    report_clock_latency -scenes $corner -digits 1 >> $file_name
  }

  set stream [open $file_name]
  puts [read $stream]
  close $stream
}

# Hold slack of every endpoint at one corner, one line each
# Columns: endpoint pin, slack in ps, startpoint, launch clock, capture clock.
# The hold-repair record and its comparison with the extracted layout read these.
proc write_hold_endpoints {file_name corner} {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
  set stream [open $file_name w]
  puts $stream "# hold at $corner, [llength $ends] endpoints"
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $stream [join [list [get_full_name [get_property $end endpoint]] \
      [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] \
      [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
  }
  close $stream
}
