# Layout flow: OpenROAD-flow-scripts run with laypnr as the OpenROAD executable,
# from the synthesized netlist to the GDS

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
include tools/route_options.mk

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	HOLD_SLACK_MARGIN=$(ROUTE_HOLD_MARGIN) HOLD_ECO_ARGS="$(ROUTE_HOLD_ECO_ARGS)" \
	HOLD_GRT_ARGS="$(ROUTE_HOLD_GRT_ARGS)" \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(abspath $(FLOW_SDC)) \
	CONSTRAINTS_SDC=$(abspath $(FLOW_SDC)) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

FLOW_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan \
	3_3_place_gp 3_4_place_resized 3_place 3_6_place_repair_timing 4_1_cts 5_1_grt 5_2_route

# Settings by the stages they feed: a change to the first set redoes the flow
# from the floorplan, to the second from the clock tree.
FLOW_PLACE_SETTINGS = flow/config.mk flow/dont_use.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
	flow/pdn_band.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/place_pre.tcl flow/stations.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
	flow/route.mk tools/route_options.mk
FLOW_ROUTE_SETTINGS = flow/route.mk flow/wire_rc.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/fastroute.tcl \
	flow/global_route_pre.tcl flow/global_route_post.tcl flow/final_post.tcl flow/layer_rc.tcl flow/timing_report.tcl \
	flow/scan_order.tcl flow/hold_eco.tcl flow/clock_gates.tcl tools/route_options.mk

.PHONY: flow-netlist flow-floorplan flow-place flow-defs flow-groute flow-slack flow-image \
	flow-check flow-check-bad equivalence-flow flow-clean flow-cts flow-grt flow-route flow-final \
	flow-routed-image flow-route-check flow-route-check-bad

# A new netlist or SDC removes the flow's database, since -o hides the change,
# and a setting or hook whose content changed the stages that it feeds.
flow-netlist: $(FLOW_NETLIST) $(FLOW_SDC) $(PERIOD_STAMP)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	scripts/stamp.sh $(FLOW_RESULTS)/settings.sha $(FLOW_PLACE_SETTINGS)
	scripts/stamp.sh $(FLOW_RESULTS)/route_settings.sha $(FLOW_ROUTE_SETTINGS)
	if [ -f $(FLOW_RESULTS)/2_1_floorplan.odb ] && \
	   [ $(FLOW_RESULTS)/settings.sha -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*; \
	fi
	if [ -f $(FLOW_RESULTS)/4_1_cts.odb ] && \
	   [ $(FLOW_RESULTS)/route_settings.sha -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	  rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*; \
	fi
	if ! cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || ! cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc || \
	   ! cmp -s $(PERIOD_STAMP) $(FLOW_RESULTS)/clk_period_ps; then \
	  rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; \
	  cp -p $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	  cp -p $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	  cp -p $(PERIOD_STAMP) $(FLOW_RESULTS)/clk_period_ps; \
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
	  if [ -f $(FLOW_RESULTS)/$$stage.odb ] && [ ! $(FLOW_RESULTS)/$$stage.def -nt $(FLOW_RESULTS)/$$stage.odb ]; then \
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

# The check must reject a layout with one pin moved to another edge, and one
# with a station flip-flop moved out of its region.
flow-check-bad:
	tclsh $(CURDIR)/tests/cases/move_pin.tcl $(FLOW_PLACED).def $(FLOW_WORK)/bad_pin.def feat_tvalid
	! CHECK_DEF=$(FLOW_WORK)/bad_pin.def PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl
	tclsh $(CURDIR)/tests/cases/move_station.tcl $(FLOW_PLACED).def $(FLOW_WORK)/bad_station.def u_down_launch.q
	! CHECK_DEF=$(FLOW_WORK)/bad_station.def PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl > $(FLOW_WORK)/bad_station.log
	grep 'FAIL stations: 1 of launch' $(FLOW_WORK)/bad_station.log

# Equivalence of the placed netlist, scan chains stitched, with the RTL
equivalence-flow: flow-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eqcheck-netlists \
	  EQ_NETLIST=$(FLOW_RESULTS)/6_final.v EQ_NAME=final

# Clock trees and their repair. The tree starts from the repaired placement,
# which the flow keeps beside 3_place.odb.
flow-cts: flow-place
	cmp -s $(FLOW_PLACED).odb $(FLOW_RESULTS)/3_place.odb || cp $(FLOW_PLACED).odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-defs

# Global route with its repair. laypnr reports gcell edges over their adjusted
# capacity (GRT-9010) and goes on. The detailed route waits while any such
# edge has no free track left; edges over the reserve alone, with free tracks,
# go on to the detailed route, whose markers the route check judges.
flow-grt: flow-cts
	$(ORFS) grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-defs
	grep 'GRT-9010' $(FLOW_LOGS)/5_1_grt.log || true
	! grep 'GRT-9010' $(FLOW_LOGS)/5_1_grt.log | grep -v 'all have free tracks'

# Detailed route and filler cells
flow-route: flow-grt
	$(ORFS) route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-defs

# Final database and DEF (written ahead of extraction), SPEF, slack report and GDS
flow-final: flow-route
	$(ORFS) finish
	test -s $(FLOW_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-routed-image

flow-routed-image:
	cd $(FLOW_RESULTS) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RESULTS)/6_final.def \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_IMAGE=$(FLOW_WORK)/routed.png \
	  $(OPENROAD) -exit $(CURDIR)/flow/placed_image.tcl > $(FLOW_LOGS)/routed_image.log 2>&1
	test -s $(FLOW_WORK)/routed.png

# Router violations, unrouted nets and slack of the final layout at each grade, against the open items of
# signoff/pending. Each grade's slack comes from its own timing report of the final database.
FLOW_ROUTE_CHECK = STAGE_ODB=$(FLOW_RESULTS)/6_final.odb DRC_REPORT=$(FLOW_REPORTS)/6_route_check_drc.rpt

flow-route-check:
	status=0; for grade in $(GRADES); do \
	  name=$${grade%%:*}; period=$${grade##*:}; echo "== $$name, engine clock $$period ps"; \
	  $(FLOW_ROUTE_CHECK) DESIGN_NAME=$$name TIMING_REPORT=$(FLOW_REPORTS)/6_timing_$$period.rpt \
	    PENDING=$(CURDIR)/signoff/pending $(LAYPNR) -exit $(CURDIR)/flow/route_check.tcl || status=1; \
	done; exit $$status

# The check must fail on a setup miss at the slow corner that no open item
# lists: the faster grade's report with its first slow setup row made negative.
FLOW_BAD_GRADE = $(lastword $(GRADES))

flow-route-check-bad:
	awk '!done && $$1 == "slow" && $$2 == "setup" { $$4 = "-1.0"; done = 1 } { print }' \
	  $(FLOW_REPORTS)/6_timing_$(lastword $(subst :, ,$(FLOW_BAD_GRADE))).rpt > $(FLOW_WORK)/bad_timing.rpt
	printf '' > $(FLOW_WORK)/empty_pending
	! $(FLOW_ROUTE_CHECK) DESIGN_NAME=$(firstword $(subst :, ,$(FLOW_BAD_GRADE))) TIMING_REPORT=$(FLOW_WORK)/bad_timing.rpt \
	  DRC_REPORT=$(FLOW_WORK)/bad_drc.rpt PENDING=$(FLOW_WORK)/empty_pending $(LAYPNR) -exit $(CURDIR)/flow/route_check.tcl \
	  > $(FLOW_WORK)/bad_route_check.log
	grep -q 'FAIL $(firstword $(subst :, ,$(FLOW_BAD_GRADE))):slack:setup/func/slow' $(FLOW_WORK)/bad_route_check.log

flow-clean:
	rm -rf $(FLOW_WORK)
