# Copy a netlist with the scan outputs turned into inner wires, so that it can be compared with the RTL in
# functional mode.
# tclsh strip_scan.tcl IN.v OUT.v TOP

lassign $argv in_file out_file top
set text [read [set channel [open $in_file]]]
close $channel

set start [string first "module $top" $text]
if {$start < 0} { error "module $top not found in $in_file" }
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
set stripped [regsub -all {,\s*scan_out\M} $header ""]
set stripped [regsub -all {\mscan_out\s*,} $stripped ""]
if {$stripped eq $header} { error "$top has no port scan_out in $in_file" }
set text [string replace $text $start $header_end $stripped]

set count [regsub -all {\moutput(\s+\[15:0\]\s+scan_out\s*;)} $text {wire\1} text]
if {$count != 1} { error "expected one declaration of scan_out in $in_file, found $count" }

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
