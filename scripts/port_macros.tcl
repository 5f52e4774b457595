# Port paths that start or end at an SRAM macro, on the routed layout at the slow corner

# The timing models leave out the SRAMs' 10% derate, which holds only while no
# port path begins or ends at a macro. Inputs: PLATFORM_DIR, PORT_DB, PORT_SDC,
# PORT_SPEF, PORT_MASTERS (patterns of the masters counted as macros).
set platform $::env(PLATFORM_DIR)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_db $::env(PORT_DB)
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(PORT_MASTERS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend macros [get_cells [$inst getName]]
      break
    }
  }
}
if {[llength $macros] == 0} {
  puts "PORT MACROS FAIL: no instance of $::env(PORT_MASTERS)"
  exit 1
}

# The query must find the paths that do reach the macros, from registers.
if {[llength [find_timing_paths -to $macros -group_path_count 1]] == 0
    || [llength [find_timing_paths -from $macros -group_path_count 1]] == 0} {
  puts "PORT MACROS FAIL: no path reaches or leaves the macros at all"
  exit 1
}

set ports [concat [all_inputs -no_clocks] [all_outputs]]
set found 0
foreach {side from to} [list into [all_inputs -no_clocks] $macros from $macros [all_outputs]] {
  foreach delay {max min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 10 -unconstrained]
    foreach path $paths {
      puts [format "FAIL %s: %s to %s (%s)" $side [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $delay]
      incr found
    }
  }
}
puts "[llength $macros] macros, [llength $ports] ports, $found port paths at a macro"
if {$found > 0} {
  puts "PORT MACROS FAIL"
  exit 1
}
puts "PORT MACROS PASS"
