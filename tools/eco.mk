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

# Setup and hold of the change's own paths, a laypnr session for each mode
# and corner
ECO_FLAG_SESSIONS = func:slow func:fast shift:slow shift:fast

.PHONY: eco-flag-paths eco-flag-paths-bad

eco-flag-paths: eco-layout
	mkdir -p $(ECO_DIR)/flag
	pids=""; for session in $(ECO_FLAG_SESSIONS); do mode=$${session%:*}; corner=$${session#*:}; \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FLAG_DB=$(ECO_RESULTS)/6_final.odb FLAG_SPEF=$(ECO_RESULTS)/6_final.spef \
	  FLAG_SDC=$(CURDIR)/constraints/hokkaido_nr.$$mode.sdc FLAG_MODE=$$mode FLAG_CORNER=$$corner \
	  FLAG_REPORT=$(ECO_DIR)/flag/$${mode}_$$corner.part \
	    $(LAYPNR) -exit $(CURDIR)/eco/flag_paths.tcl > $(ECO_DIR)/flag/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(ECO_FLAG_SESSIONS); do part=$(ECO_DIR)/flag/$${session%:*}_$${session#*:}.part; \
	  tail -1 $$part 2>/dev/null | grep -qx done || { echo "eco-flag-paths: $$part is missing or incomplete"; status=1; }; \
	done; cat $(ECO_DIR)/flag/*.part | grep -v '^done$$' | sort -k1,1 -k5,5g | tee $(ECO_DIR)/flag/flag_paths.rpt; \
	! grep -q '^fail' $(ECO_DIR)/flag/flag_paths.rpt && test $$status = 0 \
	  && echo "ECO FLAG PATHS PASS" || { echo "ECO FLAG PATHS FAIL"; exit 1; }

# Release 1.2's layout has no spare on a clock, so the check must fail there.
eco-flag-paths-bad: flow-final
	mkdir -p $(ECO_DIR)/flag-bad
	! PLATFORM_DIR=$(FLOW_PLATFORM) FLAG_DB=$(FLOW_RESULTS)/6_final.odb FLAG_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  FLAG_SDC=$(CURDIR)/constraints/hokkaido_nr.func.sdc FLAG_MODE=func FLAG_CORNER=slow \
	  FLAG_REPORT=$(ECO_DIR)/flag-bad/func_slow.part \
	  $(LAYPNR) -exit $(CURDIR)/eco/flag_paths.tcl > $(ECO_DIR)/flag-bad/func_slow.log 2>&1
	grep '^fail' $(ECO_DIR)/flag-bad/func_slow.part
	@echo "eco-flag-paths-bad: release 1.2's layout fails the check"
