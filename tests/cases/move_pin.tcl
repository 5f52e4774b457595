# Bad layout for the floorplan check: one port's pin moved to the bottom edge
# Usage: tclsh move_pin.tcl IN.def OUT.def PORT

lassign $argv in_file out_file port
set input [open $in_file]
set output [open $out_file w]
set in_pins 0
set moving 0
set moved 0
while {[gets $input line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  }
  if {$in_pins && [regexp {^\s*- (\S+) } $line -> name]} {
    set moving [expr {$name eq $port}]
  }
  if {$moving && [regexp {^(\s*\+ (?:FIXED|PLACED) )\( -?\d+ -?\d+ \) \S+(.*)$} $line -> head tail]} {
    set line "${head}( 20000 12 ) N$tail"
    set moved 1
    set moving 0
  }
  puts $output $line
}
close $input
close $output
if {!$moved} {
  puts stderr "move_pin: no placed pin $port in $in_file"
  exit 1
}
