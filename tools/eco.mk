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

.PHONY: eco-equivalence

# The changed layout's netlist against the patched RTL's, which is itself
# proved against the patched RTL. The spare flip-flops that the change took
# into use get their RTL registers' names in a copy of the netlist first, as
# the change's map gives them, so that the registers pair by name.
ECO_NAMED_NETLIST = $(ECO_DIR)/equivalence/6_final.v

eco-equivalence: eco-synth eco-layout
	mkdir -p $(dir $(ECO_NAMED_NETLIST))
	cp $(ECO_RESULTS)/6_final.v $(ECO_NAMED_NETLIST)
	for register in lost pending pending_late; do \
	  spare=$$(sed -n "s/^map: $$register | \(spare_[a-z0-9_]*\) .*/\1/p" $(ECO_REPORTS)/6_0_eco.rpt); \
	  name=$$(grep -o "u_ahb_bridge\.$$register\$$_[A-Z0-9_]*_ " $(ECO_DIR)/synth/hokkaido_nr.v | head -1); \
	  test -n "$$spare" -a -n "$$name" || { echo "eco-equivalence: no spare or no register for $$register"; exit 1; }; \
	  python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	    assert text.count(f" {old} (") == 1, old; open(path, "w").write(text.replace(f" {old} (", f" \\{new} ("))' \
	    $(ECO_NAMED_NETLIST) $$spare "$$name" || { echo "eco-equivalence: $$spare not renamed"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eqcheck-netlists SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" \
		EQ_NETLIST=$(ECO_NAMED_NETLIST) EQ_NAME=final
