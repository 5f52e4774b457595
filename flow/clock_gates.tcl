# Clock gates with slow leaf edges
# The tree builder stops at a clock gate's output, and a one-wide gate that drives its registers over a long leaf
# net can leave their clock pins above the slew limit at the slow corner once routed (64.5 ps against 60 on one
# gate, where the placement's estimate read 53.5). A gate whose registers see more than the aim goes up one size a
# round, up to the five-wide one. Returns the number of gates resized.

proc gate_leaf_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 960 "clock gate [$inst getName]: no timing pin $name"
      }
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc size_clock_gates {aim} {
  set sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      set slew [gate_leaf_slew $inst]
      if {$slew <= $aim} {
        continue
      }
      set larger [lindex $sizes [expr {$size + 1}]]
      puts [format "Clock gates: %s to %s (%.1f ps at its registers)" [$inst getName] $larger $slew]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
    }
    puts "Clock gates: $resized taken up a size in round $round"
    incr total $resized
    if {$resized == 0} {
      break
    }
    estimate_parasitics -placement
  }
  return $total
}
