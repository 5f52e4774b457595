# Layout figures of the routed database, from laypnr: cells, utilization, Vt mix, clock latency, skew and slew

FLOW_HOME ?= /opt/orfs/flow
REPORT_DIR ?= $(CURDIR)/build/report
REPORT_RESULTS ?= $(or $(FLOW_RESULTS),$(CURDIR)/build/flow/results/asap7/hokkaido_nr/base)
REPORT_DB ?= $(REPORT_RESULTS)/6_final.odb
REPORT_SDC ?= $(dir $(REPORT_DB))6_final.sdc
REPORT_SPEF ?= $(dir $(REPORT_DB))6_final.spef
REPORT_SPEF_SLOW ?= $(REPORT_SPEF)
REPORT_SPEF_FAST ?= $(REPORT_SPEF)
REPORT_FUNC_SDC ?= $(CURDIR)/constraints/hokkaido_nr.func.sdc
REPORT_SHIFT_SDC ?= $(CURDIR)/constraints/hokkaido_nr.shift.sdc
REPORT_SLVT_LIMIT ?= 28
REPORT_SPARE_REACH ?= 50
REPORT_LAYPNR ?= $(or $(LAYPNR),$(shell command -v laypnr))

# REPORT_FLOW= skips the flow, for a run on the routed database as it stands.
REPORT_FLOW ?= flow-final

# Four sessions, one per mode and corner, side by side on one thread each
REPORT_SESSIONS = func:slow func:fast shift:slow shift:fast
REPORT_SCRIPT = $(CURDIR)/scripts/layout_report.tcl

# $(1): output folder. Each session writes its part and log; the merge judges
# them all, so a session that fails still leaves the rest of the report.
define report_run
	@$(foreach name,REPORT_DB REPORT_SDC REPORT_SPEF_SLOW REPORT_SPEF_FAST REPORT_FUNC_SDC REPORT_SHIFT_SDC, \
	  test -f "$($(name))" || echo "layout-report: $(name) '$($(name))' is missing";) true
	rm -rf $(1)/parts
	mkdir -p $(1)/parts $(1)/logs
	@pids=""; \
	for session in $(REPORT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  if [ $$mode = func ]; then sdc=$(REPORT_FUNC_SDC); else sdc=$(REPORT_SHIFT_SDC); fi; \
	  if [ $$corner = slow ]; then spef=$(REPORT_SPEF_SLOW); else spef=$(REPORT_SPEF_FAST); fi; \
	  layout=0; [ $$session = func:slow ] && layout=1; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_DB=$(REPORT_DB) REPORT_SDC=$$sdc REPORT_SPEF=$$spef \
	    REPORT_FLOW_SDC=$(REPORT_SDC) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LAYOUT=$$layout \
	    REPORT_SLVT_LIMIT=$(REPORT_SLVT_LIMIT) REPORT_SPARE_REACH=$(REPORT_SPARE_REACH) REPORT_THREADS=1 REPORT_PART=$(1)/parts/$${mode}_$$corner.part \
	    $(REPORT_LAYPNR) -exit $(REPORT_SCRIPT) > $(1)/logs/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	REPORT_STEP=merge REPORT_FILE=$(1)/layout.rpt REPORT_MODES="func shift" \
	  REPORT_PARTS="$(foreach session,$(REPORT_SESSIONS),$(1)/parts/$(subst :,_,$(session)).part)" \
	  $(REPORT_LAYPNR) -exit $(REPORT_SCRIPT) > $(1)/logs/merge.log 2>&1; status=$$?; \
	grep -E '^FAIL|^LAYOUT REPORT' $(1)/logs/merge.log || tail -20 $(1)/logs/merge.log; \
	test $$status = 0 && grep -q '^LAYOUT REPORT PASS' $(1)/layout.rpt
endef

.PHONY: layout-report layout-report-bad

layout-report: $(REPORT_FLOW)
	$(call report_run,$(REPORT_DIR))
	@echo "layout-report: $(REPORT_DIR)/layout.rpt"

# The report must fail with the SLVT limit cut to 1% and the spare reach to
# 20 um, with the SPEF gone and with the tree's clock slew target cut to 40 ps.
layout-report-bad: $(REPORT_FLOW)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-report REPORT_FLOW= \
	  REPORT_DIR=$(REPORT_DIR)/bad-slvt REPORT_SLVT_LIMIT=1 REPORT_SPARE_REACH=20
	grep -q '^FAIL .*SLVT is .* over the limit of 1%' $(REPORT_DIR)/bad-slvt/layout.rpt
	grep -q '^FAIL .*from the nearest spare flip-flop, over the reach of 20 um' $(REPORT_DIR)/bad-slvt/layout.rpt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-report REPORT_FLOW= \
	  REPORT_DIR=$(REPORT_DIR)/bad-spef REPORT_SPEF=$(REPORT_DIR)/bad-spef/missing.spef
	grep -q '^FAIL .*no SPEF file' $(REPORT_DIR)/bad-spef/layout.rpt
	mkdir -p $(REPORT_DIR)/bad-slew
	sed 's/-clock_path [0-9.]*/-clock_path 40.0/' $(REPORT_SDC) > $(REPORT_DIR)/bad-slew/flow.sdc
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-report REPORT_FLOW= \
	  REPORT_DIR=$(REPORT_DIR)/bad-slew REPORT_SDC=$(REPORT_DIR)/bad-slew/flow.sdc
	grep -q '^FAIL .*clock pins over the SDC.s clock-path limit of 40' $(REPORT_DIR)/bad-slew/layout.rpt
	@echo "layout-report-bad: the report failed on all four bad inputs"

# Hold buffers of the routed database by class of path, against the endpoint
# slacks before repair that the clock-tree stage dumps
HOLD_REPORTS ?= $(or $(FLOW_REPORTS),$(CURDIR)/build/flow/reports/asap7/hokkaido_nr/base)
HOLD_BEFORE ?= $(HOLD_REPORTS)/4_cts_hold_before_repair.tsv
HOLD_AFTER ?= $(HOLD_REPORTS)/6_hold.tsv
HOLD_CLASSES = HOLD_DB=$(REPORT_DB) HOLD_AFTER=$(HOLD_AFTER) $(REPORT_LAYPNR) -exit $(CURDIR)/scripts/hold_classes.tcl

.PHONY: hold-classes hold-classes-bad

hold-classes: $(REPORT_FLOW)
	mkdir -p $(REPORT_DIR)
	HOLD_BEFORE=$(HOLD_BEFORE) HOLD_REPORT=$(REPORT_DIR)/hold_classes.rpt $(HOLD_CLASSES) \
	  > $(REPORT_DIR)/hold_classes.log 2>&1; status=$$?; \
	  sed -n '/^# hold buffers/,$$p' $(REPORT_DIR)/hold_classes.log; exit $$status

# The sorting must fail on a dump that lost its last thousand endpoints.
hold-classes-bad: $(REPORT_FLOW)
	mkdir -p $(REPORT_DIR)/bad-hold
	head -n -1000 $(HOLD_BEFORE) > $(REPORT_DIR)/bad-hold/short.tsv
	! HOLD_BEFORE=$(REPORT_DIR)/bad-hold/short.tsv HOLD_REPORT=$(REPORT_DIR)/bad-hold/hold_classes.rpt \
	  $(HOLD_CLASSES) > $(REPORT_DIR)/bad-hold/hold_classes.log 2>&1
	grep -q '^HOLD CLASSES FAIL' $(REPORT_DIR)/bad-hold/hold_classes.log
	@echo "hold-classes-bad: the sorting failed on the short dump"

# Leakage of the spare cells at the typical corner, from laypnr's power
# analysis of the routed database
SPARE_REPORT ?= $(REPORT_DIR)/spare_power.rpt
SPARE_POWER = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(REPORT_LAYPNR) -exit $(CURDIR)/scripts/spare_power.tcl

.PHONY: spare-power spare-power-bad

spare-power: $(REPORT_FLOW)
	mkdir -p $(REPORT_DIR)
	SPARE_DB=$(REPORT_DB) SPARE_REPORT=$(SPARE_REPORT) $(SPARE_POWER) > $(REPORT_DIR)/spare_power.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^spare|^block' $(REPORT_DIR)/spare_power.log; exit $$status

# It must fail on the floorplan, which holds no spares yet.
spare-power-bad: $(REPORT_FLOW)
	mkdir -p $(REPORT_DIR)/bad-spare
	! SPARE_DB=$(REPORT_RESULTS)/2_floorplan.odb SPARE_REPORT=$(REPORT_DIR)/bad-spare/spare_power.rpt $(SPARE_POWER) \
	  > $(REPORT_DIR)/bad-spare/spare_power.log 2>&1
	grep -q '^FAIL no spare cells' $(REPORT_DIR)/bad-spare/spare_power.log
