# Scan chains put in clock-tree order once the tree is built

# The chains were stitched by location before the tree existed, so a hop often
# joined two flip-flops on different branches and missed hold by their skew.
# Each chain keeps its flip-flops, ports and enable buffers, and its order
# becomes that of a walk down the tree: leaf by leaf, with the later branch of
# each pair first, so that a hop between branches launches late and captures
# early. Inside a leaf the flip-flops keep the order of the old chain.

set block [ord::get_db_block]

proc scan_driver_pin {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [list inst $driver]
}

# Source of a chain link: the flip-flop whose QN reaches this net through
# buffers and inverters, or the scan-in port
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    lassign [scan_driver_pin $net] kind term
    if {$kind eq "port"} {
      return [list port [$term getName]]
    }
    if {$kind eq ""} {
      return {}
    }
    set inst [$term getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return {}
    }
    set net $input
  }
  return {}
}

# Old chains, from the links: each scan flip-flop's predecessor
set successor [dict create]
set first [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  lassign $source kind object
  if {$kind eq "flop"} {
    dict set successor [$object getName] $inst
  } elseif {$kind eq "port"} {
    dict set first $object [list $inst [[$inst findITerm SI] getNet]]
  } else {
    utl::error FLW 940 "Scan: no source found for [$inst getName]/SI"
  }
}

# Walk down each clock tree, numbering its leaf nets. Children are visited
# latest first, by the arrival at their driver.
proc pin_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return 0.0
  }
  set arrival [get_property $pin arrival_min_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
}

set ::leaf_index [dict create]
set ::next_leaf 0
proc number_leaves {net} {
  set children {}
  set has_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isSequential] && ![string match ICG* $name]} {
      set has_registers 1
    } elseif {[regexp {^(BUF|INV|HB)} $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend children [list [pin_arrival $output] [$output getNet]]
        }
      }
    }
  }
  if {$has_registers} {
    dict set ::leaf_index [$net getName] $::next_leaf
    incr ::next_leaf
  }
  foreach child [lsort -real -decreasing -index 0 $children] {
    number_leaves [lindex $child 1]
  }
}

foreach port {clk hclk} {
  number_leaves [[$block findBTerm $port] getNet]
}

# New order of each chain, and the links made again
set chains 0
set moved 0
set old_nets {}
dict for {port start} $first {
  lassign $start inst head_net
  set members {}
  set position 0
  while {$inst ne ""} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $::leaf_index [$clock_net getName]]} {
      utl::error FLW 941 "Scan: [$inst getName] is on no leaf of the clock trees"
    }
    lappend members [list [dict get $::leaf_index [$clock_net getName]] $position $inst]
    incr position
    set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
  }
  set last [lindex $members end 2]
  set out_loads {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    lassign [scan_source [$bterm getNet]] kind object
    if {$kind eq "flop" && $object eq $last} {
      lappend out_loads $bterm
    }
  }
  if {[llength $out_loads] != 1} {
    utl::error FLW 942 "Scan: the chain from $port ends at [$last getName] with [llength $out_loads] scan-out ports"
  }
  set out_port [lindex $out_loads 0]

  set ordered [lsort -integer -index 1 $members]
  set ordered [lsort -integer -index 0 $ordered]
  set previous $head_net
  foreach member $ordered {
    set flop [lindex $member 2]
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      incr moved
    }
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan-out port moves to the new last flip-flop. A buffer between the old
  # one and the port may also drive other logic, so the port itself moves, and
  # a buffer left without loads goes below.
  if {[$out_port getNet] ne $previous} {
    lappend old_nets [[$out_port getNet] getName]
    $out_port disconnect
    $out_port connect $previous
  }
  incr chains
}

# Buffers that only served old links now drive nothing: take them out.
set removed 0
while {[llength $old_nets] > 0} {
  set old_nets [lassign $old_nets net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "Scan: $chains chains in clock-tree order, $moved scan inputs moved, $removed idle buffers removed"
