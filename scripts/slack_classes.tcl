# Endpoints that miss setup (slow corner) or hold (fast corner) in one mode, sorted into the classes of the
# specification's section on speed grades, with each class's count, worst slack and worst paths.
#
# Environment: PLATFORM_DIR, CLASS_DEF (routed or placed DEF), CLASS_SPEF (optional; without it wires are estimated
# from placement), CLASS_TREE (1, the default: the clock tree is built and clocks are propagated; 0: ideal clocks), CLASS_SDC, CLASS_CORNER (slow or fast), CLASS_MODE (a label), CLASS_MARGIN_PS (endpoints under
# this slack are listed; default 0), CLASS_PATHS (paths shown per class; default 3), CLASS_REPORT (output file).
# The constraints read CLK_PERIOD_PS from the environment.
#
# Classes, first match wins:
#   ports      feature and gain stream ports, either end
#   ahb        an AHB-Lite port, or a path launched or captured by hclk
#   scan       a scan port
#   reset      rst_n or hresetn
#   gating     the enable of a clock gate
#   sram_out   launched by an SRAM
#   sram_in    captured by an SRAM
#   bus        launched or captured by a bus station, the launch register or the hub input register
#   gate_unit  inside the gate unit
#   column     inside a column (MAC and adder tree)
#   other      the rest, named by the units at both ends

set platform $::env(PLATFORM_DIR)
set corner $::env(CLASS_CORNER)
set mode $::env(CLASS_MODE)
set margin [expr {[info exists ::env(CLASS_MARGIN_PS)] ? $::env(CLASS_MARGIN_PS) : 0.0}]
set shown [expr {[info exists ::env(CLASS_PATHS)] ? $::env(CLASS_PATHS) : 3}]
if {[info exists ::env(CLASS_THREADS)]} {
  set_thread_count $::env(CLASS_THREADS)
}
if {$corner ni {slow fast}} {
  puts "FAIL corner '$corner' is neither slow nor fast"
  exit 1
}
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]

# libraries of this corner only
set corner_code [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavor {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner_code}_nldm_2*.lib*]
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
foreach lib [lsort $libraries] {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(CLASS_DEF)

# With the tree built, the constraints count port budgets from the clock's mean arrival, and clocks propagate.
set tree [expr {[info exists ::env(CLASS_TREE)] ? $::env(CLASS_TREE) : 1}]
set ::clock_tree_built $tree

# The constraints name the slow library in their driving cells; the fast session reads a copy without them.
if {$corner eq "fast"} {
  set stream [open $::env(CLASS_SDC)]
  set constraints [regsub -all -- {-library \S+ } [read $stream] ""]
  close $stream
  set sdc_copy [file rootname $::env(CLASS_REPORT)].sdc
  set stream [open $sdc_copy w]
  puts -nonewline $stream $constraints
  close $stream
  read_sdc $sdc_copy
} else {
  read_sdc $::env(CLASS_SDC)
}
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set wires "extracted ($::env(CLASS_SPEF))"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

proc unit_of {name} {
  # the first level of the hierarchy, with an array index kept: g_column[2].u_column, u_gate_unit
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_[a-z_]+\[[0-9]+\]\.[a-z_0-9]+)} $name -> unit]} {
    return $unit
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc class_of {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_port [expr {[get_property $start is_port]}]
  set end_port [expr {[get_property $end is_port]}]
  foreach {is_port name} [list $start_port $start_name $end_port $end_name] {
    if {!$is_port} {
      continue
    }
    if {[string match feat_* $name] || [string match gain_* $name]} { return ports }
    if {[string match ahb_* $name]} { return ahb }
    if {[string match scan_* $name]} { return scan }
    if {$name in {rst_n hresetn}} { return reset }
    return "port $name"
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell [get_cells -of_objects $end]
  set start_master [get_property $start_cell ref_name]
  set end_master [get_property $end_cell ref_name]
  if {[string match ICG* $end_master]} { return gating }
  if {[string match fakeram* $start_master]} { return sram_out }
  if {[string match fakeram* $end_master]} { return sram_in }
  set clean_start [string map {\\ ""} $start_name]
  set clean_end [string map {\\ ""} $end_name]
  foreach name [list $clean_start $clean_end] {
    if {[regexp {^(u_down_launch|u_up_capture)\.} $name] || [regexp {^g_arm\[[0-9]+\]\.u_(down|up)_station\.} $name]} {
      return bus
    }
  }
  set start_unit [unit_of $clean_start]
  set end_unit [unit_of $clean_end]
  if {$start_unit eq "u_gate_unit" && $end_unit eq "u_gate_unit"} { return gate_unit }
  if {[string match g_column* $start_unit] && $start_unit eq $end_unit} { return column }
  return "other $start_unit>$end_unit"
}

set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$margin}] -sort_by_slack]

set classes {}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set class [class_of $start $end]
  if {$class ne "ports" && $class ne "scan" && ([get_name $start_clock] eq "hclk" || [get_name $end_clock] eq "hclk")} {
    set class ahb
  }
  dict lappend classes $class [list $slack [get_full_name $start] [get_full_name $end]]
}

set stream [open $::env(CLASS_REPORT) w]
puts $stream "# $check at the $corner corner, mode $mode, engine clock [format %.1f $period] ps"
puts $stream "# layout $::env(CLASS_DEF); wires $wires; constraints $::env(CLASS_SDC)"
puts $stream "# endpoints under [format %.1f $margin] ps of $check slack: [llength $ends]"
puts $stream [format "%-28s %8s %10s" class endpoints "worst ps"]
set order [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::classes $a] 0 0] < [lindex [dict get $::classes $b] 0 0] ? -1 : 1}}}} [dict keys $classes]]
foreach class $order {
  set rows [dict get $classes $class]
  puts $stream [format "%-28s %8d %10.1f" [string map {" " :} $class] [llength $rows] [lindex $rows 0 0]]
}
foreach class $order {
  puts $stream ""
  puts $stream "## [string map {" " :} $class]"
  foreach row [lrange [dict get $classes $class] 0 [expr {$shown - 1}]] {
    lassign $row slack start end
    puts $stream [format "%8.1f  %s -> %s" $slack $start $end]
  }
}
close $stream
puts "CLASSES [llength $ends] endpoints in [dict size $classes] classes: $::env(CLASS_REPORT)"
