# Layout flow: OpenROAD-flow-scripts run with laypnr as the OpenROAD executable,
# from the synthesized netlist, through placement and one global route

FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_NETLIST  ?= build/synth/hokkaido_nr.v
FLOW_SDC      ?= constraints/hokkaido_nr.func.sdc
FLOW_THREADS  ?= 8
FLOW_PLATFORM  = $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS   = $(FLOW_WORK)/results/asap7/hokkaido_nr/base
FLOW_LOGS      = $(FLOW_WORK)/logs/asap7/hokkaido_nr/base
FLOW_REPORTS   = $(FLOW_WORK)/reports/asap7/hokkaido_nr/base
FLOW_PLACED    = $(FLOW_RESULTS)/3_6_place_repair_timing
LAYPNR        ?= $(shell command -v laypnr)
OPENROAD      ?= $(shell command -v openroad)

# The netlist goes in as 1_2_yosys.v; -o keeps the flow from making it anew.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
	3_3_place_gp 3_4_place_resized 3_place 3_6_place_repair_timing

.PHONY: flow-netlist flow-floorplan flow-place flow-defs flow-groute flow-slack flow-image \
	flow-check flow-check-bad eqcheck-flow flow-clean

# A new netlist or SDC removes the flow's database, since -o hides the change,
# and a setting or hook whose content changed the stages from the floorplan on.
flow-netlist: $(FLOW_NETLIST) $(FLOW_SDC)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	scripts/stamp.sh $(FLOW_RESULTS)/settings.sha flow/*
	if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
	   [ $(FLOW_RESULTS)/settings.sha -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_*; \
	fi
	if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; then \
	  rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; \
	  cp -p $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi

flow-floorplan: flow-netlist
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-defs

# A DEF beside every saved stage, for the sign-off's early run and the open tools
flow-defs:
	for stage in $(FLOW_STAGES); do \
	  if [ -f $(FLOW_RESULTS)/$$stage.odb ]; then \
	    STAGE_ODB=$(FLOW_RESULTS)/$$stage.odb STAGE_DEF=$(FLOW_RESULTS)/$$stage.def \
	      $(LAYPNR) -exit $(CURDIR)/flow/write_def.tcl > $(FLOW_LOGS)/def_$$stage.log || exit 1; \
	  fi; \
	done

# One global route of the placed block, for congestion only
flow-groute:
	cd $(FLOW_RESULTS) && FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) \
	  FLOW_THREADS=$(FLOW_THREADS) $(LAYPNR) -exit $(CURDIR)/flow/global_route.tcl \
	  > $(FLOW_LOGS)/4_groute.log 2>&1 || (tail -20 $(FLOW_LOGS)/4_groute.log; exit 1)
	cat $(FLOW_REPORTS)/4_groute_regions.rpt

# Setup and hold of the placed block at the slow corner; fails on negative slack
flow-slack:
	STAGE_ODB=$(FLOW_PLACED).odb STAGE_SDC=$(FLOW_RESULTS)/3_place.sdc PLATFORM_DIR=$(FLOW_PLATFORM) \
	  SLACK_REPORT=$(FLOW_REPORTS)/3_slack.rpt $(LAYPNR) -exit $(CURDIR)/flow/report_slack.tcl \
	  > $(FLOW_LOGS)/3_slack.log 2>&1; status=$$?; cat $(FLOW_REPORTS)/3_slack.rpt; exit $$status

# The open tools read no laypnr database, so the picture comes from the DEF.
flow-image:
	cd $(FLOW_RESULTS) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_PLACED).def \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_IMAGE=$(FLOW_WORK)/placed.png \
	  $(OPENROAD) -exit $(CURDIR)/flow/placed_image.tcl > $(FLOW_LOGS)/placed_image.log 2>&1
	test -s $(FLOW_WORK)/placed.png

flow-check:
	CHECK_DEF=$(FLOW_PLACED).def PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

# The check must reject a layout with one pin moved to another edge.
flow-check-bad:
	tclsh $(CURDIR)/tests/cases/move_pin.tcl $(FLOW_PLACED).def $(FLOW_WORK)/bad_pin.def feat_tvalid
	! CHECK_DEF=$(FLOW_WORK)/bad_pin.def PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl

# Equivalence of the placed netlist, scan chains stitched, with the RTL
eqcheck-flow:
	STAGE_ODB=$(FLOW_PLACED).odb STAGE_NETLIST=$(FLOW_PLACED).v \
	  $(LAYPNR) -exit $(CURDIR)/flow/write_netlist.tcl > $(FLOW_LOGS)/3_netlist.log 2>&1
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck \
	  EQ_NETLIST=$(FLOW_PLACED).v EQ_NAME=flow EQ_SCAN=1

flow-clean:
	rm -rf $(FLOW_WORK)
