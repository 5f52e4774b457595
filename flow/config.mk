# Hokkaido-NR flat block on ASAP7

export DESIGN_NAME     = hokkaido_nr
export DESIGN_NICKNAME = hokkaido_nr
export PLATFORM        = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# libraries
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Setup is repaired at the slow corner and hold at the fast one. The SRAMs
# have one view only, which serves at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)dont_use.tcl

# Bounding box 2H x H with H = 190.08 um, the upper right quarter cut out for
# the notch. The core is the same L, 1.08 um inside the die on every edge.
export DIE_AREA  = 0 0 380.16 0 380.16 95.04 190.08 95.04 190.08 190.08 0 190.08
export CORE_AREA = 1.08 1.08 379.08 1.08 379.08 93.96 189.0 93.96 189.0 189.0 1.08 189.0

export FOOTPRINT_TCL       = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)pdn_band.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)scan_swap.tcl

# macro halos away from the pins; the pin edge's own is set with the macros
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)place_pre.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)dont_use.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)place_repair.tcl
export PLACE_HOLD_REPAIR     ?= 1
export PLACE_DENSITY         = 0.64
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)layer_rc.tcl

# clock tree, routing and finish
include $(FLOW_DIR)route.mk
