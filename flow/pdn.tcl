# Power grid: cell rails on M1 and M2, M5 straps, M8 and M9 mesh over the whole L

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default via arrays break the cut spacing of V6 and V8, so the cuts
# are set 0.114 um apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: M5 straps across the M4 supply pins, tied up to M8
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114}

# Bus band: along each arm the middle of the macro stacks keeps its M6 tracks
# for the buses, so no strap via stack lands there. A temporary M6 obstruction
# steers the grid around the band and is removed once the grid is built.
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set band_inset 14.0
set ::bus_band_obstructions {}
set arm_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set path [string map {\\ {} / .} [$inst getName]]
  if {![regexp {^g_column\[\d+\]\.} $path]} {
    continue
  }
  set box [$inst getBBox]
  set arm [expr {[ord::dbu_to_microns [$box yMin]] > $height / 2.0 ? "north_west" : "south_east"}]
  if {![dict exists $arm_boxes $arm]} {
    dict set arm_boxes $arm [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $arm_boxes $arm] x0 y0 x1 y1
  dict set arm_boxes $arm [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set m6 [[ord::get_db_tech] findLayer M6]
set inset [ord::microns_to_dbu $band_inset]
set die_x0 [[$block getDieArea] xMin]
set die_x1 [[$block getDieArea] xMax]
dict for {arm box} $arm_boxes {
  lassign $box x0 y0 x1 y1
  if {$arm eq "south_east"} {
    set x0 [ord::microns_to_dbu $height]
    set x1 $die_x1
  } else {
    set x0 $die_x0
    set x1 [ord::microns_to_dbu $height]
  }
  lappend ::bus_band_obstructions [odb::dbObstruction_create $block $m6 $x0 [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]]
  puts "Bus band $arm: y [ord::dbu_to_microns [expr {$y0 + $inset}]] to [ord::dbu_to_microns [expr {$y1 - $inset}]] um"
}
