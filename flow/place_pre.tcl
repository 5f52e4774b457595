# Cells held before global placement: the bus stations, then the spares
source [file join [file dirname [info script]] stations.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
