# Scan flip-flops in place of the functional ones

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer instances come from the RTL: every instance of hnr_sync, by its
# own name, and the reset synchronizers by their top-level names.
set rtl_dir [file normalize [file join [file dirname [info script]] .. rtl]]
set sync_names {}
foreach source [glob -nocomplain -directory $rtl_dir *.sv] {
  set stream [open $source]
  set text [read $stream]
  close $stream
  foreach {match instance} [regexp -all -inline {\mhnr_sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $instance
  }
}
set sync_names [lsort -unique $sync_names]
set ::scan_sync_pattern "(^|\[./\])(u_reset_\\w+|[join $sync_names |])\[./\]"
puts "Scan: synchronizer instances [llength $sync_names] ([join $sync_names {, }]) and u_reset_*"
if {[llength $sync_names] == 0} {
  utl::error FLW 901 "Scan: no hnr_sync instance found under $rtl_dir"
}

proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

set swapped 0
set kept 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set path [string map {\\ {} / .} $name]
  set twin_name [scan_twin [$master getName]]
  if {[regexp $::scan_sync_pattern $path]} {
    incr kept
    continue
  }
  if {$twin_name eq ""} {
    if {![string match ICG* [$master getName]]} {
      lappend other "$name ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "Scan: no scan twin $twin_name for $name"
  }

  # DFFHQN and SDFH both drive QN, so D, CLK and QN keep their nets.
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__functional"
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $other] > 0} {
  utl::error FLW 903 "Scan: flip-flops without a scan twin: [join [lrange $other 0 9] {, }]"
}
puts "Scan: $swapped flip-flops swapped, $kept synchronizer flip-flops kept"
