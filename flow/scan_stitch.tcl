# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set segment_length 32
set band_height [ord::microns_to_dbu 10.0]

# Clock domain of a flip-flop: follow its clock net back through buffers,
# inverters and clock gates to a port.
proc clock_root {net} {
  if {[info exists ::clock_roots($net)]} {
    return $::clock_roots($net)
  }
  set root "unknown"
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set source [[$inst findITerm CLK] getNet]
      } else {
        set source "NULL"
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set source [$input getNet]
          }
        }
      }
      if {$source ne "NULL"} {
        set root [clock_root $source]
      }
    }
  }
  set ::clock_roots($net) $root
  return $root
}

# Spare flip-flops stay out of the chains.
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 920 "Scan: [$inst getName] is clocked from $root, not from clk or hclk"
  }
  set location [$inst getLocation]
  dict lappend flops $root [list $inst [lindex $location 0] [lindex $location 1]]
}

# Chains per clock, by flip-flop count, at least one each
set total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops hclk]]}]
set hclk_chains [expr {max(1, round($chain_count * [llength [dict get $flops hclk]] / double($total)))}]
set chains_of [dict create clk [expr {$chain_count - $hclk_chains}] hclk $hclk_chains]

# Split a set of flip-flops into k groups of equal size by cutting across its
# longer side, again and again.
proc split_groups {members k} {
  if {$k == 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set members [lsort -integer -index $index $members]
  set first [expr {$k / 2}]
  set cut [expr {round([llength $members] * $first / double($k))}]
  return [concat [split_groups [lrange $members 0 $cut-1] $first] \
                 [split_groups [lrange $members $cut end] [expr {$k - $first}]]]
}

# Order a group in an even number of bands, west to east and back, so that
# both ends of the chain lie on the group's west side, toward the scan ports.
proc snake {members band_height} {
  set ys [lmap member $members {lindex $member 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr {[tcl::mathfunc::max {*}$ys] - $low + 1}]
  set bands [expr {max(2, 2 * round($span / (2.0 * $band_height)))}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {min($bands - 1, int(($y - $low) * $bands / $span))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $member]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set groups {}
dict for {clock members} $flops {
  foreach group [split_groups $members [dict get $chains_of $clock]] {
    set ys [lmap member $group {lindex $member 2}]
    set middle [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}]
    lappend groups [list $middle $clock [snake $group $band_height]]
  }
}

# Chain i starts at scan_in[i]; the ports climb the west edge, so the chains
# are numbered from the south. The constraints budget scan_in[0] and scan_out[0]
# against hclk, so the hclk chain comes first.
set groups [lsort -integer -index 0 $groups]
set groups [lsort -decreasing -index 1 $groups]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set chain 0
foreach group $groups {
  lassign $group middle clock members
  set previous [port_net $block "scan_in\[$chain\]"]
  set segment 0
  for {set start 0} {$start < [llength $members]} {incr start $segment_length} {
    set part [lrange $members $start [expr {$start + $segment_length - 1}]]

    # One scan-enable buffer for each segment, at the segment's centre
    set name "scan_en_buffer_${chain}_${segment}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set local [odb::dbNet_create $block "scan_en_${chain}_${segment}"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $local
    set xs [lmap member $part {lindex $member 1}]
    set ys [lmap member $part {lindex $member 2}]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED

    foreach member $part {
      set inst [lindex $member 0]
      [$inst findITerm SE] connect $local
      [$inst findITerm SI] connect $previous
      set previous [output_net $block $inst]
    }
    incr segment
  }

  # scan_out[i] leaves its tie and takes the last flip-flop's output.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts "Scan: chain $chain on $clock, [llength $members] flip-flops, $segment enable buffers"
  incr chain
}

# Clock gates: synthesis ties the test enable of the inferred gates low. Each
# gate's SE moves to scan_en, through one buffer for every 32 gates nearby, so
# that shift mode clocks every register behind a gate.
set gates {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && $net eq $scan_enable} {
    continue
  }
  set location [$inst getLocation]
  lappend gates [list $inst [lindex $location 0] [lindex $location 1]]
}
set group_count [expr {max(1, ([llength $gates] + $segment_length - 1) / $segment_length)}]
set index 0
if {[llength $gates] > 0} {
  foreach group [split_groups $gates $group_count] {
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_gate_buffer_$index"]
    set local [odb::dbNet_create $block "scan_en_gates_$index"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $local
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    foreach member $group {
      set iterm [[lindex $member 0] findITerm SE]
      if {[$iterm getNet] ne "NULL"} {
        lappend tie_nets [$iterm getNet]
        $iterm disconnect
      }
      $iterm connect $local
    }
    incr index
  }
}
puts "Scan: [llength $gates] clock gates moved to scan_en through $index buffers"

# Tie cells that held the gates' SE low and now drive nothing go, with their nets.
set ties_removed 0
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$term getInst]
    }
  }
  set masters [lmap driver $drivers {[$driver getMaster] getName}]
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength [lsearch -all -inline -not $masters TIE*]] > 0} {
    continue
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr ties_removed
  }
  odb::dbNet_destroy $net
}
puts "Scan: $ties_removed tie cells left without a load removed"
