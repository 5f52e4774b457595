# Bad layout for the floorplan check: one flip-flop of a bus station moved out of its region
# Usage: tclsh move_station.tcl IN.def OUT.def NAME_PREFIX

lassign $argv in_file out_file prefix
set input [open $in_file]
set output [open $out_file w]
set in_components 0
set moving 0
set moved 0
while {[gets $input line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  }
  if {$in_components && !$moved && [regexp {^\s*- (\S+) } $line -> name]} {
    set moving [string match "$prefix*" [string map {\\ {}} $name]]
  }
  if {$moving && [regexp {^(.*\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \) \S+(.*)$} $line -> head tail]} {
    set line "${head}( 120000 20000 ) N$tail"
    set moved 1
    set moving 0
  }
  puts $output $line
}
close $input
close $output
if {!$moved} {
  puts stderr "move_station: no placed component named $prefix* in $in_file"
  exit 1
}
