# SRAM clocks on the register tree, then timing repair with the tree in place

set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

# Leaf nets of the tree below a clock net: the nets on the way down through
# buffers and inverters that reach flip-flop clock pins, taken only where the
# clock is not inverted and a buffer drives them. Returns {net x y}, with the
# place of the leaf's buffer.
proc clock_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isSequential] && ![string match ICG* $name]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set flip [string match INV* $name]
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
    set driver [$current getFirstOutput]
    if {$registers > 0 && !$inverted && $driver ne "NULL"
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lassign [$driver getAvgXY] found x y
      if {$found} {
        lappend leaves [list $current $x $y]
      }
    }
  }
  return $leaves
}

# Each SRAM gets a clock buffer of its own, set beside the leaf buffer of its
# clock's tree that lies nearest its pins and fed from the same net. It is
# then clocked one buffer below that net, as the registers around it are, and
# the net that the tree built gains one pin and no wire. An SRAM clock pin
# loads as much as 60 flip-flops, so it never shares a leaf.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 931 "Clock net $net_name of $inst_name is gone after the tree"
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  if {![info exists leaves($net_name)]} {
    set leaves($net_name) [clock_leaves $root]
  }
  set best "NULL"
  set best_distance 0
  foreach leaf $leaves($net_name) {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 932 "No register leaf below $net_name for $inst_name"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed "NULL"
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  lassign [[$best getFirstOutput] getAvgXY] found buffer_x buffer_y
  $buffer setLocation [expr {round($buffer_x)}] [expr {round($buffer_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s on %s beside %s, %.1f um away" $inst_name [$feed getName] \
    [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
detailed_placement

# Constraints again, now with the tree: port budgets count from the mean
# arrival at the registers. The scan enable is left free so that shift paths
# get hold repair too.
set ::clock_tree_built 1
set ::scan_en_free 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set_max_transition 60 -clock_path [all_clocks]
estimate_parasitics -placement

source [file join $flow_dir scan_order.tcl]
estimate_parasitics -placement

# Clock gates with slow leaf edges
source [file join $flow_dir clock_gates.tcl]
size_clock_gates 45.0

# SRAM clocks earlier where their inputs miss hold
# The SRAM inputs hold 50 ps after the clock, against a few ps at a register.
# Where an SRAM's inputs miss that and their setup slack allows, its clock
# buffer takes its input one level further up the tree, up to three levels.
# Only buffers are climbed, so the SRAM stays behind its clock gate.
set sram_hold_target $::env(HOLD_ECO_MARGIN)
set sram_setup_floor 60.0
set sram_slew_bound 54.0
set moves {}
proc sram_slacks {inst} {
  set hold 1e9
  set setup 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach entry $::sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    set buffer_input [[$buffer getInst] findITerm A]
    set feed [$buffer_input getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set driver_name [[$driver getInst] getName]
    set gain [expr {[get_property [get_pins $driver_name/Y] arrival_max_rise]
                    - [get_property [get_pins $driver_name/A] arrival_max_rise]}]
    lassign [sram_slacks $inst] hold setup
    if {$hold >= $sram_hold_target || $setup - $gain < $sram_setup_floor} {
      continue
    }
    $buffer_input disconnect
    $buffer_input connect $parent
    puts [format "Clock tree: %s up to %s (hold %.1f ps, setup %.1f ps)" [$inst getName] [$parent getName] $hold $setup]
    lappend moves [list $inst $buffer_input $feed $parent]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement

  # A climb that slows the edges on its new net past the slew bound goes back.
  # The bound keeps 10% of the clock-path limit for the routed wires.
  set reverted 0
  foreach move $moves {
    lassign $move inst buffer_input feed parent
    set worst 0.0
    foreach iterm [$parent getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $sram_slew_bound} {
      $buffer_input disconnect
      $buffer_input connect $feed
      puts [format "Clock tree: %s back to %s (slew %.1f ps on %s)" [$inst getName] [$feed getName] $worst \
        [$parent getName]]
      incr reverted
    }
  }
  set moves {}
  if {$reverted > 0} {
    estimate_parasitics -placement
  }
}

source [file join $flow_dir timing_report.tcl]
write_timing_report $::env(REPORTS_DIR)/4_cts_before_repair.rpt "after the tree, before repair"
write_hold_endpoints $::env(REPORTS_DIR)/4_cts_hold_before_repair.tsv fast

# Repair: setup at the slow corner, hold at the fast one
# The platform bars the kit's delay cells with its other weak cells. Only the
# hold repair gets them: setup repair took them for small buffers on any path
# and lost 13 ps of setup at SS. One of them stands in for two to three buffers.
set delay_cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) {string cat */ $cell}]]
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The repair and its legalization move registers and reshape the tree above the gates, so the gates are looked at
# again.
if {[size_clock_gates 45.0] > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

write_timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt "after the tree and its repair"
write_hold_endpoints $::env(REPORTS_DIR)/4_cts_hold.tsv fast
