# Setup and hold of the lost-write flag's paths on the changed layout, one
# mode and corner per session

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAG_CORNER)
set mode $::env(FLAG_MODE)
set report [open $::env(FLAG_REPORT) w]

# libraries of this corner only
set corner_code [dict get {slow SS fast FF} $corner]
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner_code}_nldm_2*.lib* \
  $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner_code}_nldm_2*.lib*]
foreach lib [lsort $libraries] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(FLAG_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLAG_SDC)
read_spef $::env(FLAG_SPEF)

# Endpoints of the change: in the functional mode the spare flip-flops on a
# clock and LOAD[2]'s port, in shift the chain links into and after them.
set endpoints {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [string match spare_* [$clock getName]]} {
    continue
  }
  if {$mode eq "func"} {
    lappend endpoints [$inst getName]/D
    continue
  }
  lappend endpoints [$inst getName]/SI
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend endpoints [[$iterm getInst] getName]/SI
    }
  }
}
if {$mode eq "func"} {
  lappend endpoints "ahb_hrdata\[2\]"
}
if {[llength $endpoints] < 4} {
  puts $report "fail\tonly [llength $endpoints] endpoints of the change found"
  close $report
  exit 1
}

set status 0
foreach endpoint $endpoints {
  set pins [get_pins -quiet $endpoint]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $endpoint]
  }
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report "fail\t$mode $corner $check $endpoint: no path"
      set status 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $report [format "%s\t%s %s %s %.1f %s" $check $mode $corner $endpoint [expr {$slack}] \
      [get_full_name [get_property $path startpoint]]]
    if {$slack < 0} {
      set status 1
    }
  }
}
puts $report "done"
close $report
exit $status
