# Port placement on the L outline

set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [$die yMax]]
set corner_x $height
set corner_y [expr {$height / 2.0}]

# M4 tracks run along x, M5 tracks along y, both on a 0.048 um pitch from 0.012.
proc on_track {value} {
  expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Spread the ports evenly over [low, high] of one edge. Pins on a vertical edge
# use M4, on a horizontal edge M5, and stand 0.48 um into the die. The router
# takes the notch as an obstruction and holds a pin to the wide-metal spacing
# of 0.072 um from it, so pins on the notch's edges stop 0.096 um short.
proc place_on_edge {names edge position low high {inset 0.0}} {
  set count [llength $names]
  set step [expr {($high - $low) / max($count, 1)}]
  set along [expr {$low + $step / 2.0}]
  set middle [expr {0.24 + $inset}]
  foreach name $names {
    set track [on_track $along]
    switch $edge {
      left   { place_pin -pin_name $name -layer M4 -location [list [expr {$position + $middle}] $track] -pin_size {0.48 0.024} }
      right  { place_pin -pin_name $name -layer M4 -location [list [expr {$position - $middle}] $track] -pin_size {0.48 0.024} }
      bottom { place_pin -pin_name $name -layer M5 -location [list $track [expr {$position + $middle}]] -pin_size {0.024 0.48} }
      top    { place_pin -pin_name $name -layer M5 -location [list $track [expr {$position - $middle}]] -pin_size {0.024 0.48} }
    }
    set along [expr {$along + $step}]
  }
}

# feature stream on the notch's west edge, low half, beside the receiver
place_on_edge [ports_matching {feat_*}] right $corner_x \
  [expr {$corner_y + 4.0}] [expr {$corner_y + 0.75 * $corner_y}] 0.096

# gain stream on the notch's south edge, near the inside corner
place_on_edge [ports_matching {gain_*}] top $corner_y \
  [expr {$corner_x + 4.0}] [expr {$corner_x + 0.35 * $corner_y}] 0.096

# AHB-Lite, its clock and reset, below the hub
place_on_edge [concat [ports_matching {hclk hresetn}] [ports_matching {ahb_*}]] bottom 0.0 \
  [expr {0.52 * $corner_x}] [expr {0.94 * $corner_x}]

# engine clock and reset under the inside corner
place_on_edge [ports_matching {clk rst_n}] bottom 0.0 \
  [expr {0.97 * $corner_x}] [expr {1.03 * $corner_x}]

# scan on the west edge, chain ends spread along it
set scan_ports [ports_matching {scan_en}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_on_edge $scan_ports left 0.0 4.0 [expr {$height - 4.0}]

# Keep-out along the notch edges that carry the streams
# The stream nets and the inside corner's logic meet in the top rows at the
# notch, where a gcell row is short of tracks, so global placement leaves the
# four rows nearest each stream edge empty. The blockages are soft, since the
# taps and end caps there stay.
set margin 1.08
set keep_out 1.08
foreach {x0 y0 x1 y1} [list \
  [expr {$corner_x - $margin - 4.0}] [expr {$corner_y - $margin - $keep_out}] \
  [expr {$corner_x + 0.35 * $corner_y + 4.0}] [expr {$corner_y - $margin}] \
  [expr {$corner_x - $margin - $keep_out}] [expr {$corner_y - $margin}] \
  [expr {$corner_x - $margin}] [expr {$corner_y + 0.75 * $corner_y + 4.0}]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
