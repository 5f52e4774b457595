# The lost-write change on the routed layout: the change script in laypnr on
# release 1.2's final database, then the flow's final report and GDS as a
# flow variant of its own

ECO_VARIANT   = lost_write
ECO_RESULTS   = $(FLOW_WORK)/results/asap7/hokkaido_nr/$(ECO_VARIANT)
ECO_LOGS      = $(FLOW_WORK)/logs/asap7/hokkaido_nr/$(ECO_VARIANT)
ECO_REPORTS   = $(FLOW_WORK)/reports/asap7/hokkaido_nr/$(ECO_VARIANT)
ECO_THREADS  ?= $(FLOW_THREADS)
ECO_INPUTS    = eco/lost_write.tcl flow/fastroute.tcl

.PHONY: eco eco-layout eco-final eco-image

eco: eco-synth eco-layout

# The change redoes only when its script or its start changed in content.
eco-layout: flow-final
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	sha256sum $(FLOW_RESULTS)/6_final.odb $(ECO_INPUTS) > $(ECO_RESULTS)/inputs.sha.new
	if ! cmp -s $(ECO_RESULTS)/inputs.sha.new $(ECO_RESULTS)/inputs.sha || [ ! -f $(ECO_RESULTS)/6_final.gds ]; then \
	  rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/inputs.sha && \
	  ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_REPORT=$(ECO_REPORTS)/6_0_eco.rpt ECO_DRC_REPORT=$(ECO_REPORTS)/6_0_eco_drc.rpt \
	  ECO_ANTENNA_REPORT=$(ECO_REPORTS)/6_0_eco_antenna.rpt ECO_THREADS=$(ECO_THREADS) ECO_FLOW_DIR=$(CURDIR)/flow \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	    $(LAYPNR) -exit $(CURDIR)/eco/lost_write.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }; \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds && \
	  mv $(ECO_RESULTS)/inputs.sha.new $(ECO_RESULTS)/inputs.sha; \
	fi
	test -s $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-image

eco-image:
	cd $(ECO_RESULTS) && QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_RESULTS)/6_final.def \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_IMAGE=$(FLOW_WORK)/routed_$(ECO_VARIANT).png \
	  $(OPENROAD) -exit $(CURDIR)/flow/placed_image.tcl > $(ECO_LOGS)/routed_image.log 2>&1
	test -s $(FLOW_WORK)/routed_$(ECO_VARIANT).png
