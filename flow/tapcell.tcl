# Rows cut at the macro halos, then taps and end caps

# Each macro keeps its own halo free of rows: wide on the pin edge, where the
# rows would otherwise reach up to the pins, and narrow on the others. The
# halo is stored in the master's frame and turns with the macro.
set block [ord::get_db_block]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set left [$halo xMin]
  set right [$halo xMax]
  if {[$inst getOrient] eq "MY"} {
    lassign [list $right $left] left right
  }
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - [$halo yMin]}] \
                         [expr {[$box xMax] + $right}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Rows are rebuilt from the core outline, row by row, less the keep-outs.
set core {}
foreach value $::env(CORE_AREA) {
  lappend core [ord::microns_to_dbu $value]
}
set levels [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  dict set levels $origin_y [list [$row getSite] [$row getOrient] [$row getDirection]]
  odb::dbRow_destroy $row
}

set pieces 0
dict for {origin_y level} $levels {
  lassign $level site orient direction
  set width [$site getWidth]
  set middle [expr {$origin_y + [$site getHeight] / 2}]
  set top [expr {$origin_y + [$site getHeight]}]

  # spans of the core outline at this height, from its vertical edges
  set crossings {}
  set count [expr {[llength $core] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $core [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    lassign [lrange $core [expr {2 * $j}] [expr {2 * $j + 1}]] bx by
    if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
      lappend crossings $ax
    }
  }
  set crossings [lsort -integer $crossings]
  set free {}
  foreach {low high} $crossings {
    lappend free [list $low $high]
  }

  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 <= $origin_y || $y0 >= $top} {
      continue
    }
    set next {}
    foreach span $free {
      lassign $span low high
      if {$x1 <= $low || $x0 >= $high} {
        lappend next $span
        continue
      }
      if {$x0 > $low} {
        lappend next [list $low $x0]
      }
      if {$x1 < $high} {
        lappend next [list $x1 $high]
      }
    }
    set free $next
  }

  set core_x [lindex $core 0]
  foreach span $free {
    lassign $span low high
    set start [expr {$core_x + int(ceil(double($low - $core_x) / $width)) * $width}]
    set sites [expr {($high - $start) / $width}]
    if {$sites >= 8} {
      odb::dbRow_create $block "ROW_$pieces" $site $start $origin_y $orient $direction $sites $width
      incr pieces
    }
  }
}
puts "Rows cut at macro halos: $pieces pieces"

# tapcell cuts rows again round each macro, the wider halo value on the side
# away from the pins. It gets a narrow halo on every side while it runs, and
# the macros their own halos back afterwards.
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set halo [$inst getHalo]
  set values [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  lappend halos $inst $values
  set narrow [expr {min([lindex $values 0], [lindex $values 2])}]
  odb::dbBox_destroy $halo
  odb::dbBox_create $inst $narrow [lindex $values 1] $narrow [lindex $values 3]
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

foreach {inst values} $halos {
  odb::dbBox_destroy [$inst getHalo]
  odb::dbBox_create $inst {*}$values
}
