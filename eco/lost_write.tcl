# Lost-write flag on release 1.2's routed layout, in the metal layers alone

read_db $::env(ECO_START)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set_thread_count $::env(ECO_THREADS)

# The global router keeps its grid from here, so that only the nets changed
# below are routed again.
source $::env(ECO_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

proc note {text} {
  puts $::report $text
  puts $text
}

# registers by their RTL names
# Synthesis appends the register kind to each flip-flop's name (cap_load$_DFFE_PP_).
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 941 "Lost-write ECO: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 942 "Lost-write ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 943 "Lost-write ECO: net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# nets the change reads
set bridge u_ahb_bridge
set cross_n     [pin_net [register $bridge.u_cross_rst_sync.q] QN]
set bus_rst_n   [pin_net [register u_reset_bus.rst_out] QN]
set valid_n     [pin_net [register $bridge.cap_valid] QN]
set load_n      [pin_net [register $bridge.cap_load] QN]
set bad_n       [pin_net [register $bridge.cap_bad] QN]

# push: the write pointer's clock gate opens for a push or for the crossing
# reset, and the flag's logic below leaves the reset term out again
set gate [[driver [pin_net [register $bridge.u_write_fifo.write_bin\[0\]] CLK]] getInst]
if {![string match ICG* [master_of $gate]]} {
  utl::error FLW 944 "Lost-write ECO: the write pointer's clock comes from [$gate getName], not a clock gate"
}
set push_or_reset [pin_net $gate ENA]

# !write_empty: the gate that joins the four bit compares of the write
# pointer and the synchronized release pointer
set compares {}
for {set bit 0} {$bit < 4} {incr bit} {
  set write_bit [pin_net [register $bridge.u_write_fifo.write_gray\[$bit\]] QN]
  set release_bit [pin_net [register $bridge.u_write_fifo.u_release_sync.q\[$bit\]] QN]
  set found {}
  foreach iterm [$write_bit getITerms] {
    set inst [$iterm getInst]
    if {[string match XOR2* [master_of $inst]] && [pin_net $inst A] in [list $write_bit $release_bit]
        && [pin_net $inst B] in [list $write_bit $release_bit]} {
      lappend found [pin_net $inst Y]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 945 "Lost-write ECO: [llength $found] compares of write_gray\[$bit\] with release_gray_sync\[$bit\]"
  }
  lappend compares [lindex $found 0]
}
set joins {}
foreach iterm [[lindex $compares 0] getITerms] {
  set inst [$iterm getInst]
  if {![string match OR4* [master_of $inst]]} {
    continue
  }
  set inputs [lsort [lmap pin {A B C D} {pin_net $inst $pin}]]
  if {$inputs eq [lsort $compares]} {
    lappend joins $inst
  }
}
if {[llength $joins] != 1} {
  utl::error FLW 946 "Lost-write ECO: [llength $joins] OR4 gates join the four pointer compares"
}
set not_empty [pin_net [lindex $joins 0] Y]

# LOAD[2]: the net into the output buffer of ahb_hrdata[2]
set port_buffer [[driver [[$block findBTerm "ahb_hrdata\[2\]"] getNet]] getInst]
if {![string match BUF* [master_of $port_buffer]]} {
  utl::error FLW 947 "Lost-write ECO: ahb_hrdata\[2\] is driven by [$port_buffer getName], not a buffer"
}
set read_bit [pin_net $port_buffer A]

note "read: cross_rst_hclk_n [$cross_n getName], bus_rst_n [$bus_rst_n getName], cap_valid_n [$valid_n getName],\
  cap_load_n [$load_n getName], cap_bad_n [$bad_n getName]"
note "read: push or reset [$push_or_reset getName] (ENA of [$gate getName]), not empty [$not_empty getName],\
  LOAD\[2\] before the change [$read_bit getName] (into [$port_buffer getName])"

# spares
proc spare {cluster cell} {
  foreach inst [$::block getInsts] {
    if {[string match spare_${cluster}_${cell}_* [$inst getName]] && ![dict exists $::used [$inst getName]]} {
      dict set ::used [$inst getName] 1
      $inst setDoNotTouch 0
      return $inst
    }
  }
  utl::error FLW 948 "Lost-write ECO: no free $cell left in spare cluster $cluster"
}

set used [dict create]
set flag          [spare bridge sdfhx1]
set pending       [spare bridge sdfhx1]
set pending_late  [spare crossings sdfhx1]
set empty_inv     [spare bridge invx1]
set keep_term     [spare bridge nor2xp33]
set pending_next_n [spare bridge oai21xp5]
set pending_inv   [spare bridge invx1]
set cross_inv     [spare bridge nand2xp5]
set late_term     [spare bridge nor2xp33]
set set_term      [spare bridge aoi21xp5]
set bad_inv       [spare bridge nand2xp5]
set read_term     [spare bridge nor3xp33]
set hold_term     [spare bridge nor2xp33]
set flag_next_n   [spare bridge oai21xp5]
set flag_inv      [spare bridge invx1]
set flag_read     [spare bridge nor2xp33]
set read_or       [spare bridge ao22x1]
set high [$block findNet spare_bridge_high]

# Every pin of a used spare leaves its tie net. Nets whose pins change lose
# their wires below and are routed again.
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_lost_write_$name]
  touch $net
  return $net
}

foreach name {spare_bridge_low spare_bridge_high spare_crossings_low} {
  [$block findNet $name] setDoNotTouch 0
}

# pending <= cross_rst_hclk ? 0 : push | (pending & !write_empty)
set pending_n [new_net pending_n]
set write_empty [new_net write_empty]
set keep [new_net pending_keep]
set pending_d_n [new_net pending_next_n]
set pending_d [new_net pending_next]
wire $empty_inv A $not_empty
wire $empty_inv Y $write_empty
wire $keep_term A $pending_n
wire $keep_term B $write_empty
wire $keep_term Y $keep
wire $pending_next_n A1 $push_or_reset
wire $pending_next_n A2 $keep
wire $pending_next_n B $cross_n
wire $pending_next_n Y $pending_d_n
wire $pending_inv A $pending_d_n
wire $pending_inv Y $pending_d
wire $pending D $pending_d
wire $pending QN $pending_n

# pending_late <= cross_rst_hclk ? 0 : pending
# NAND2 with both inputs on one net serves as the inverter.
set cross [new_net cross_rst_hclk]
set late_d [new_net pending_late_next]
set late_n [new_net pending_late_n]
wire $cross_inv A $cross_n
wire $cross_inv B $cross_n
wire $cross_inv Y $cross
wire $late_term A $cross
wire $late_term B $pending_n
wire $late_term Y $late_d
wire $pending_late D $late_d
wire $pending_late QN $late_n

# lost <= bus_rst ? 0 : cross_rst_hclk & (pending | pending_late) ? 1 : load_read ? 0 : lost
set flag_n [new_net lost_n]
set set_net [new_net lost_set]
set bad [new_net cap_bad]
set read_net [new_net load_read]
set hold_net [new_net lost_hold]
set flag_d_n [new_net lost_next_n]
set flag_d [new_net lost_next]
wire $set_term A1 $pending_n
wire $set_term A2 $late_n
wire $set_term B $cross_n
wire $set_term Y $set_net
wire $bad_inv A $bad_n
wire $bad_inv B $bad_n
wire $bad_inv Y $bad
wire $read_term A $valid_n
wire $read_term B $load_n
wire $read_term C $bad
wire $read_term Y $read_net
wire $hold_term A $flag_n
wire $hold_term B $read_net
wire $hold_term Y $hold_net
wire $flag_next_n A1 $set_net
wire $flag_next_n A2 $hold_net
wire $flag_next_n B $bus_rst_n
wire $flag_next_n Y $flag_d_n
wire $flag_inv A $flag_d_n
wire $flag_inv Y $flag_d
wire $flag D $flag_d
wire $flag QN $flag_n

# LOAD[2] = cap_load & lost | its present driver
set flag_bit [new_net lost_read]
set read_new [new_net load_bit2]
wire $flag_read A $load_n
wire $flag_read B $flag_n
wire $flag_read Y $flag_bit
wire $read_or A1 $flag_bit
wire $read_or A2 $high
wire $read_or B1 $read_bit
wire $read_or B2 $high
wire $read_or Y $read_new
wire $port_buffer A $read_new

# clock pins on the nearest leaf of the free-running hclk tree
# The walk follows buffers and inverters from the port and stops at clock
# gates; every net on the way with a register on it is a leaf.
proc is_register {inst} {
  [$inst getMaster] isSequential
}

set leaves {}
set hclk_registers [dict create]
set queue [list [list [[$block findBTerm hclk] getNet] 1]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net free
  set queue [lrange $queue 1 end]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      lappend queue [list [pin_net $inst GCLK] 0]
    } elseif {[is_register $inst]} {
      dict set hclk_registers [$inst getName] $inst
      set is_leaf 1
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend queue [list [pin_net $inst Y] $free]
    }
  }
  if {$is_leaf && $free} {
    lappend leaves $net
  }
}
note "clock: [llength $leaves] free-running hclk leaves, [dict size $hclk_registers] hclk registers"

proc nearest_leaf {inst} {
  set best ""
  foreach net $::leaves {
    set span [distance [[driver $net] getInst] $inst]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  return [lindex $best 1]
}

foreach inst [list $flag $pending $pending_late] {
  set leaf [nearest_leaf $inst]
  wire $inst CLK $leaf
  note "clock: [$inst getName] on [$leaf getName], [format %.1f [expr {[distance [[driver $leaf] getInst] $inst] / 1000.0}]] um from its buffer"
}

# scan: each new register goes into the nearest chain of hclk registers,
# after a register whose QN feeds the next one's SI directly
proc nearest_link {inst} {
  set best ""
  foreach name [dict keys $::hclk_registers] {
    set from [dict get $::hclk_registers $name]
    if {[$from findITerm SI] eq "NULL" || [dict exists $::used $name]} {
      continue
    }
    foreach iterm [[pin_net $from QN] getITerms] {
      set to [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $::hclk_registers [$to getName]]} {
        set span [distance $from $inst]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $from $iterm]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 949 "Lost-write ECO: no chain link between hclk registers"
  }
  return [lrange $best 1 2]
}

proc insert_in_chain {first second {buffer ""}} {
  lassign [nearest_link $first] from next_si
  set next [$next_si getInst]
  if {$buffer ne ""} {
    set delayed [new_net [$first getName]_si]
    wire $buffer A [pin_net $from QN]
    wire $buffer Y $delayed
    wire $first SI $delayed
  } else {
    wire $first SI [pin_net $from QN]
  }
  wire $first SE [pin_net $from SE]
  if {$second ne ""} {
    wire $second SI [pin_net $first QN]
    wire $second SE [pin_net $from SE]
    set last $second
  } else {
    set last $first
  }
  wire $next SI [pin_net $last QN]
  dict set ::used [$from getName] 1
  note "scan: [$from getName] -> [$first getName][expr {$second ne "" ? " -> [$second getName]" : ""}] -> [$next getName]"
}

insert_in_chain $flag $pending
# pending_late sits away from the bridge on another leaf, and its link from the
# chain had 3.7 ps of hold at FF without a buffer, under the 8 ps that the
# flow keeps at every endpoint.
set scan_buffer [spare crossings bufx2]
insert_in_chain $pending_late "" $scan_buffer

# spare pins that the change leaves open stay on their tie nets; the used
# spares are fixed in place as before
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if {[string match spare_* $name]} {
    $inst setDoNotTouch 1
  }
}

# map of the change
note "map: function | spare | pins"
foreach {function inst} [list \
    "lost" $flag "pending" $pending "pending_late" $pending_late \
    "write_empty" $empty_inv "pending & !write_empty" $keep_term "!pending next" $pending_next_n \
    "pending next" $pending_inv "cross_rst_hclk" $cross_inv "pending_late next" $late_term \
    "set term" $set_term "cap_bad" $bad_inv "load_read" $read_term "hold term" $hold_term "!lost next" $flag_next_n \
    "lost next" $flag_inv "cap_load & lost" $flag_read "LOAD\[2\]" $read_or \
    "scan link into pending_late" $scan_buffer] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  note "map: $function | [$inst getName] ([master_of $inst]) | [join $pins {, }]"
}

# route the touched nets again
set names [lsort [dict keys $touched]]
note "route: [llength $names] nets touched: [join $names { }]"
foreach name $names {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router moves sound wires of other nets to make way, dont_touch or not.
# Those nets are held as special nets for the route, whose wires it keeps as
# they are, and are made ordinary again after it.
set held {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
foreach net $held {
  $net clearSpecial
}
detailed_route -check_only -output_drc $::env(ECO_DRC_REPORT)
check_antennas -report_file $::env(ECO_ANTENNA_REPORT)

write_db $::env(ECO_RESULT)
close $report
