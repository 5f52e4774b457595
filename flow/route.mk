# Clock tree, routing and finish of the flat block

# wire estimates
# Clock wires are estimated on M5, where the tree runs, and not at the
# platform's mean over all layers, which is near three times as resistive.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)wire_rc.tcl

# clock tree
export PRE_CTS_TCL       = $(FLOW_DIR)cts_pre.tcl
export CTS_BUF_LIST      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# repair after the tree
# Timing is repaired in the hook, once the SDC has been read again with the
# tree in place, so that the port budgets count from the registers' mean
# clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(FLOW_DIR)cts_post.tcl
export SETUP_SLACK_MARGIN = 5
# Before routing, hold is repaired where the estimate misses, and after the
# tree also a few ps past it; the margins are kept by the repair on the routed
# layout. Both repairs before routing may use the kit's delay cells.
export HOLD_SLACK_MARGIN = 0
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# global route
export FASTROUTE_TCL        = $(FLOW_DIR)fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl
export HOLD_GRT_ARGS ?=

# hold repair on the routed layout, ahead of the fillers
export PRE_FILLCELL_TCL = $(FLOW_DIR)hold_eco.tcl
export HOLD_ECO_MARGIN = 8
export HOLD_ECO_ARGS ?=

# detailed route and fill
# Plain fillers only: decap cells put in after routing can come too close to
# the wires beside them. The platform appends a decap list for every further
# Vt to FILL_CELLS, which override stops. Each Vt has fillers of its own.
override export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                            FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)final_post.tcl
