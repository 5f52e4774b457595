# Power grid: cell rails on M1 and M2, M5 straps, M8 and M9 mesh over the whole L

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 5.4 um, since a row that ends at a macro draws its rail
# current from one side only and dropped 3.3% on VSS with pairs every 10.8 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# M8 straps stay 0.6 um wide, so the M6 landing of each M5-M8 via stack keeps
# under the 640 nm M6 width limit. The router treats the notch as a wide
# obstruction, 1 um of spacing for a wide strap, so the offset puts the last
# strap of the SE arm 1.17 um below the notch edge.
set block [ord::get_db_block]
set notch_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set m8_offset [expr {fmod($notch_y - 1.17 - 0.3 - $core_y0, 2.7)}]
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 2.1 -pitch 5.4 -offset $m8_offset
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
# for the buses, so no strap via stack lands on a macro there. The logic
# channels between the stacks keep their via stacks, since the column logic
# in them draws its current through these. The bank stacks of the corner get
# the same band, as the nets of the western banks cross the eastern ones on M6
# on their way to the hub. Temporary M6 obstructions over the macros steer the
# grid and are removed once it is built.
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set band_inset 14.0
set ::bus_band_obstructions {}
set arm_boxes {}
set arm_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set path [string map {\\ {} / .} [$inst getName]]
  set box [$inst getBBox]
  if {[regexp {^g_column\[\d+\]\.} $path]} {
    set arm [expr {[ord::dbu_to_microns [$box yMin]] > $height / 2.0 ? "north_west" : "south_east"}]
  } elseif {[regexp {^u_(act_buf|state_banks)\.} $path]} {
    set arm south_west
  } else {
    continue
  }
  dict lappend arm_macros $arm $inst
  if {![dict exists $arm_boxes $arm]} {
    dict set arm_boxes $arm [list [$box yMin] [$box yMax]]
  }
  lassign [dict get $arm_boxes $arm] y0 y1
  dict set arm_boxes $arm [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
}
set m6 [[ord::get_db_tech] findLayer M6]
set inset [ord::microns_to_dbu $band_inset]
dict for {arm span} $arm_boxes {
  lassign $span y0 y1
  foreach inst [dict get $arm_macros $arm] {
    set box [$inst getBBox]
    lappend ::bus_band_obstructions [odb::dbObstruction_create $block $m6 \
      [$box xMin] [expr {$y0 + $inset}] [$box xMax] [expr {$y1 - $inset}]]
  }
  puts "Bus band $arm: y [ord::dbu_to_microns [expr {$y0 + $inset}]] to [ord::dbu_to_microns [expr {$y1 - $inset}]] um, over [llength [dict get $arm_macros $arm]] macros"
}
