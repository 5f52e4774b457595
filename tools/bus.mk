# Corner bus hops and hub paths on the routed layout, timed in laypnr at the slow corner and for hold at the fast one

FLOW_HOME ?= /opt/orfs/flow
BUS_RESULTS ?= $(or $(FLOW_RESULTS),$(CURDIR)/build/flow/results/asap7/hokkaido_nr/base)
BUS_REPORTS ?= $(or $(FLOW_REPORTS),$(CURDIR)/build/flow/reports/asap7/hokkaido_nr/base)
BUS_LOGS ?= $(or $(FLOW_LOGS),$(CURDIR)/build/flow/logs/asap7/hokkaido_nr/base)
BUS_THREADS ?= 4
BUS_LAYPNR ?= $(or $(LAYPNR),$(shell command -v laypnr))

# BUS_FLOW= skips the flow, for a run on the routed database as it stands.
BUS_FLOW ?= flow-final

BUS_INPUTS = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 BUS_DB=$(BUS_RESULTS)/6_final.odb \
	BUS_SDC=$(BUS_RESULTS)/6_final.sdc BUS_SPEF=$(BUS_RESULTS)/6_final.spef BUS_THREADS=$(BUS_THREADS)
BUS_HOPS = $(BUS_LAYPNR) -exit $(CURDIR)/scripts/bus_hops.tcl

# $(1): report name, $(2): extra settings. One laypnr session a corner: the
# fast one writes its hold slacks into a part that the slow one merges and
# judges, so a fast session that fails or stops early fails the report. The
# slow session's exit status is left in bus_status.
define bus_run
rm -f $(BUS_REPORTS)/$(1).rpt $(BUS_REPORTS)/$(1)_fast.part; \
	$(BUS_INPUTS) $(2) BUS_CORNER=fast BUS_PART=$(BUS_REPORTS)/$(1)_fast.part $(BUS_HOPS) \
	  > $(BUS_LOGS)/$(1)_fast.log 2>&1; \
	$(BUS_INPUTS) $(2) BUS_CORNER=slow BUS_FAST_PART=$(BUS_REPORTS)/$(1)_fast.part \
	  BUS_REPORT=$(BUS_REPORTS)/$(1).rpt $(BUS_HOPS) > $(BUS_LOGS)/$(1).log 2>&1; bus_status=$$?
endef

.PHONY: bus-hops bus-hops-bad

bus-hops: $(BUS_FLOW)
	@test -f $(BUS_RESULTS)/6_final.odb || { echo "bus-hops: no routed database in $(BUS_RESULTS)"; exit 1; }
	mkdir -p $(BUS_REPORTS) $(BUS_LOGS)
	$(call bus_run,bus_hops,BUS_EXPECT_REGIONS=1); \
	  grep -E '^FAIL|^BUS HOPS' $(BUS_LOGS)/bus_hops.log || tail -20 $(BUS_LOGS)/bus_hops.log; \
	  test $$bus_status = 0 && grep -q '^BUS HOPS PASS' $(BUS_LOGS)/bus_hops.log
	cat $(BUS_REPORTS)/bus_hops.rpt

# The same check must fail with the engine clock cut to 300 ps, on the setup
# of a hop and of a hub path, and when it requires station regions and the
# gate unit's state register under names that none carries.
bus-hops-bad: $(BUS_FLOW)
	mkdir -p $(BUS_REPORTS) $(BUS_LOGS)
	$(call bus_run,bus_hops_bad,BUS_CLOCK_PERIOD=300); test $$bus_status != 0
	grep -E '^FAIL|^BUS HOPS' $(BUS_LOGS)/bus_hops_bad.log | head -8
	grep -q '^BUS HOPS FAIL' $(BUS_LOGS)/bus_hops_bad.log
	grep -Eq '^FAIL (broadcast|writeback|result) .*setup -' $(BUS_LOGS)/bus_hops_bad.log
	grep '^FAIL hub .*setup -' $(BUS_LOGS)/bus_hops_bad.log
	$(call bus_run,bus_hops_bad_names,BUS_EXPECT_REGIONS=1 BUS_REGION_PREFIX=absent_ \
	  BUS_STATE_REGISTER='u_gate_unit.absent*'); test $$bus_status != 0
	grep -E '^FAIL|^BUS HOPS' $(BUS_LOGS)/bus_hops_bad_names.log | head -8
	grep -q '^FAIL no station regions (absent_\*) in the layout' $(BUS_LOGS)/bus_hops_bad_names.log
	grep -q '^FAIL hub gate_state>launch: no registers' $(BUS_LOGS)/bus_hops_bad_names.log
	@echo "bus-hops-bad: the check failed on the shortened clock, the missing regions and the missing state register"
