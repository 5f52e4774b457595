# Macro placement on the L

set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set margin [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set corner_x $height
set corner_y [expr {$height / 2.0}]

# Halos: wide on the pin edge for pin access and hold buffers, narrow elsewhere.
set ::pin_halo  3.24
set ::back_halo $::env(MACRO_ROWS_HALO_X)
set ::end_halo  $::env(MACRO_ROWS_HALO_Y)

# The two macros of a stack stand apart by a few tracks: abutted, the lowest
# pin of the upper one can only be reached too near the lower one's metal.
set ::stack_gap 0.48

# logic channel between two stacks, beside the halos
set column_channel 9.72
set bank_channel   2.16

# Macros by master and instance path
set weights [dict create]
set act_banks [dict create]
set state_banks [dict create]
set feature_banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set path [string map {\\ {} / .} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {^g_column\[(\d+)\]\.u_column\.g_weight\[(\d+)\]\.u_sram\.u_macro$} $path -> column index]} {
    dict set weights $column $index $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_act_buf\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $path -> bank]} {
    dict set act_banks $bank $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {^u_state_banks\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $path -> bank]} {
    dict set state_banks $bank $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {^u_feat_in\.g_bank\[(\d+)\]\.u_sram\.u_macro$} $path -> bank]} {
    dict set feature_banks $bank $inst
  } else {
    utl::error FLW 910 "Macro $path ($master) has no place in the floorplan"
  }
}

set columns [dict size $weights]
foreach {name dictionary expected} [list activation $act_banks 4 state $state_banks 4 feature $feature_banks 2] {
  if {[dict size $dictionary] != $expected} {
    utl::error FLW 911 "Found [dict size $dictionary] $name banks, expected $expected"
  }
}
dict for {column column_macros} $weights {
  if {[dict size $column_macros] != 3} {
    utl::error FLW 912 "Column $column has [dict size $column_macros] weight macros; the arm layout takes 3"
  }
}
puts "Macros: $columns columns, [expr {$columns * 3}] weight macros, 10 shared"

set weight_master [[dict get $act_banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$weight_master getWidth]]
set macro_height [ord::dbu_to_microns [$weight_master getHeight]]
set feature_height [ord::dbu_to_microns [[[dict get $feature_banks 0] getMaster] getHeight]]

# Macro signal pins (M4, left edge in R0) have their centres 0.012 um above a
# multiple of 0.048 um, as the M4 tracks do, so they fall on the tracks when
# the macro's y is a multiple of the track pitch.
proc track_y {y} {
  expr {0.048 * ceil($y / 0.048 - 1e-6)}
}
proc site_x {x} {
  expr {0.054 * round($x / 0.054)}
}

# Place one macro with its lower left corner at (x, y), fixed, with a halo that
# is wide on its pin edge only. The halo is given in the master's frame, where
# the pins are on the left edge, and turns with the macro.
proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst \
    [ord::microns_to_dbu $::pin_halo] [ord::microns_to_dbu $::end_halo] \
    [ord::microns_to_dbu $::back_halo] [ord::microns_to_dbu $::end_halo]
}

# Arms: per pair of columns (a, b) three stacks of two, seen from the mouth:
#   stack 1: a0 over a1, pins away from the mouth
#   channel of column a
#   stack 2: a2 pins toward the mouth, over b0 pins away from it
#   channel of column b
#   stack 3: b1 over b2, pins toward the mouth
# The outermost stack ends one back halo from the die edge and the mouth gets
# the space that is left.
set pair_width [expr {3 * $macro_width + 4 * $::pin_halo + 2 * $::back_halo + 2 * $column_channel}]

proc place_arm {weights arm_columns direction mouth_x end_x y_low channel pair_width macro_width macro_height} {
  if {[llength $arm_columns] % 2 != 0} {
    utl::error FLW 914 "The arm layout takes columns in pairs, not [llength $arm_columns]"
  }
  set pairs [expr {[llength $arm_columns] / 2}]
  set arm_length [expr {abs($end_x - $mouth_x)}]
  set distance [expr {$arm_length - $pairs * $pair_width}]
  if {$distance < 0} {
    utl::error FLW 913 "Arm at x = $mouth_x is [expr {-$distance}] um too short for its macros"
  }
  set outward [expr {$direction > 0 ? "MY" : "R0"}]
  set inward  [expr {$direction > 0 ? "R0" : "MY"}]
  set y_high [expr {$y_low + $macro_height + $::stack_gap}]
  foreach {a b} $arm_columns {
    set stacks [list \
      [list [dict get $weights $a 0] $outward [dict get $weights $a 1] $outward $::back_halo $::pin_halo] \
      [list [dict get $weights $a 2] $inward  [dict get $weights $b 0] $outward $::pin_halo $::pin_halo] \
      [list [dict get $weights $b 1] $inward  [dict get $weights $b 2] $inward  $::pin_halo $::back_halo]]
    foreach stack $stacks {
      lassign $stack top top_orient bottom bottom_orient near far
      set start [expr {$distance + $near}]
      if {$direction > 0} {
        set x [site_x [expr {$mouth_x + $start}]]
      } else {
        set x [site_x [expr {$mouth_x - $start - $macro_width}]]
      }
      put_macro $bottom $x $y_low $bottom_orient
      put_macro $top $x $y_high $top_orient
      set distance [expr {$start + $macro_width + $far + $channel}]
    }
    set distance [expr {$distance - $channel}]
  }
}

set half [expr {($columns + 1) / 2}]
set south_east {}
set north_west {}
for {set column 0} {$column < $columns} {incr column} {
  if {$column < $half} {
    lappend south_east $column
  } else {
    lappend north_west $column
  }
}

# SE arm: stacks on the south edge, column 0 nearest the corner
place_arm $weights $south_east 1 $corner_x [expr {2 * $corner_x - $margin}] \
  [track_y [expr {$margin + $::end_halo}]] $column_channel $pair_width $macro_width $macro_height

# NW arm: stacks on the north edge, the first column nearest the corner
set top_y [expr {$height - $margin - $::end_halo - 2 * $macro_height - $::stack_gap}]
set top_y [expr {[track_y $top_y] - ([track_y $top_y] > $top_y + 1e-6 ? 0.048 : 0)}]
place_arm $weights $north_west -1 $corner_x $margin $top_y $column_channel $pair_width $macro_width $macro_height

# Corner: activation then state banks along the west and south edges, two
# high and back to back, pins east toward the hub
set bank_y [track_y [expr {$margin + $::end_halo}]]
set x [expr {$margin + $::back_halo}]
set banks [list [dict get $act_banks 0] [dict get $act_banks 1] [dict get $act_banks 2] [dict get $act_banks 3] \
                [dict get $state_banks 0] [dict get $state_banks 1] [dict get $state_banks 2] [dict get $state_banks 3]]
foreach {bottom top} $banks {
  set x [site_x $x]
  put_macro $bottom $x $bank_y MY
  put_macro $top $x [expr {$bank_y + $macro_height + $::stack_gap}] MY
  set x [expr {$x + $macro_width + $::pin_halo + $bank_channel + $::back_halo}]
}

# Feature SRAMs: at the foot of the notch's west edge, set in from the corner
# by the receiver's width, pins east toward the feature ports
set receiver_width 12.96
set x [site_x [expr {$corner_x - $receiver_width - $::pin_halo - $macro_width}]]
# Their halo edges are set between two rails, so that pdngen finds room for
# the via up from the rail just below them.
set y [expr {$corner_y - 2 * $::end_halo - 2 * $feature_height - $::stack_gap - 0.54}]
set y [track_y [expr {$margin + 0.27 * floor(($y - $margin) / 0.27) - 0.27 + $::end_halo + 0.135}]]
put_macro [dict get $feature_banks 0] $x $y MY
put_macro [dict get $feature_banks 1] $x [expr {$y + $feature_height + $::stack_gap}] MY
