# Global route set-up

# The floorplan stores the layer allowances in the database. They are set
# again here, so that a change reaches the global route without a new floorplan.
set flow_dir [file dirname [info script]]
source [file join $flow_dir dont_use.tcl]
source [file join $flow_dir fastroute.tcl]
