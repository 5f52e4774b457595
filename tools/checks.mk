# Scan shift and four-state simulations in poppy

FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBS = $(foreach vt,LVT SLVT RVT,$(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
CHECKS_MACROS = rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_128x64.sv
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POPPY_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

# Scan shift on the routed netlist. SCAN_FLOW= skips the flow, for a run on the
# database as it stands, and SCAN_STAGE names another stage (3_place, say).
SCAN_FLOW ?= flow-final
SCAN_STAGE ?= 6_final
SCAN_ODB = $(FLOW_RESULTS)/$(SCAN_STAGE).odb
SCAN_PHYSICAL_CELLS = 'FILLER*' 'DECAP*' 'TAPCELL*'
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_RUN = $(SCAN_DIR)/$(SCAN_STAGE)
SCAN_TIMEOUT ?= 900

# Cell models, chain trace and shift simulation of $(1)/netlist.v. The trace
# and the simulation leave their exit codes in $(1)/*.status for the targets
# to judge.
define scan_check
	python3 scripts/cell_models.py --netlist $(1)/netlist.v --skip fakeram_256x64 --skip fakeram7_128x64 \
		$(addprefix --empty ,$(SCAN_PHYSICAL_CELLS)) --verilog $(1)/cells.v --pins $(1)/cells.json $(CHECKS_LIBS) > $(1)/cells.log 2>&1 || { cat $(1)/cells.log; exit 1; }
	status=0; python3 scripts/scan_chains.py --cells $(1)/cells.json --expect $(1)/chains.txt \
		$(1)/netlist.v > $(1)/trace.log 2>&1 || status=$$?; echo $$status > $(1)/trace.status
	status=0; timeout $(SCAN_TIMEOUT) $(POPPY_SIM) $(1)/cells.v $(CHECKS_MACROS) $(1)/netlist.v tests/scan_shift_tb.sv \
		--top scan_shift_tb +expect=$(1)/chains.txt > $(1)/sim.log 2>&1 || status=$$?; echo $$status > $(1)/sim.status
endef

$(SCAN_RUN)/netlist.v: $(SCAN_FLOW)
	@test -f $(SCAN_ODB) || { echo "scan-shift: no database $(SCAN_ODB)"; exit 1; }
	mkdir -p $(SCAN_RUN)
	rm -f $@
	STAGE_ODB=$(SCAN_ODB) STAGE_NETLIST=$(abspath $@) \
		$(LAYPNR) -exit $(CURDIR)/flow/write_netlist.tcl > $(SCAN_RUN)/netlist.log 2>&1 \
		|| { cat $(SCAN_RUN)/netlist.log; exit 1; }
	test -s $@

.PHONY: $(SCAN_RUN)/netlist.v

scan-shift: $(SCAN_RUN)/netlist.v
	$(call scan_check,$(SCAN_RUN))
	cat $(SCAN_RUN)/trace.log
	grep -E '^chain|^SCAN|^ERROR|^FATAL' $(SCAN_RUN)/sim.log || tail -20 $(SCAN_RUN)/sim.log
	test "$$(cat $(SCAN_RUN)/trace.status)" = 0 && grep -q '^SCAN TRACE PASS' $(SCAN_RUN)/trace.log
	test "$$(cat $(SCAN_RUN)/sim.status)" = 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_RUN)/sim.log

# Two broken copies of the placed netlist: scan_in[3] and scan_in[4] swapped,
# and the first SI pin in the file left open. The trace and the simulation
# must each reject both.
scan-shift-bad: $(SCAN_RUN)/netlist.v
	mkdir -p $(SCAN_DIR)/swapped $(SCAN_DIR)/open
	sed -e 's/(scan_in\[3\])/(scan_in_swap)/g' -e 's/(scan_in\[4\])/(scan_in[3])/g' \
		-e 's/(scan_in_swap)/(scan_in[4])/g' $(SCAN_RUN)/netlist.v > $(SCAN_DIR)/swapped/netlist.v
	sed -e '0,/\.SI([^)]*)/s//.SI()/' $(SCAN_RUN)/netlist.v > $(SCAN_DIR)/open/netlist.v
	for copy in swapped open; do \
	  ! cmp -s $(SCAN_RUN)/netlist.v $(SCAN_DIR)/$$copy/netlist.v || { echo "$$copy: copy unchanged"; exit 1; }; \
	done
	$(call scan_check,$(SCAN_DIR)/swapped)
	$(call scan_check,$(SCAN_DIR)/open)
	for copy in swapped open; do \
	  echo "== $$copy"; \
	  grep '^ERROR' $(SCAN_DIR)/$$copy/trace.log; \
	  grep -E '^ERROR|^SCAN' $(SCAN_DIR)/$$copy/sim.log | head -8; \
	  test "$$(cat $(SCAN_DIR)/$$copy/trace.status)" = 1 || { echo "$$copy: the trace did not fail"; exit 1; }; \
	  grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/$$copy/sim.log && test "$$(cat $(SCAN_DIR)/$$copy/sim.status)" != 0 \
	    || { echo "$$copy: the simulation did not fail"; exit 1; }; \
	done
	@echo "scan-shift-bad: both broken netlists rejected"

# Four-state run of the RTL from X through the shortest resets
FOUR_STATE_DIR = $(CHECKS_DIR)/four-state
FOUR_STATE_CELLS = ICGx1_ASAP7_75t_L

define four_state_run
	mkdir -p $(FOUR_STATE_DIR)
	python3 scripts/cell_models.py $(addprefix --cell ,$(FOUR_STATE_CELLS)) --verilog $(FOUR_STATE_DIR)/cells.v \
		$(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib > $(FOUR_STATE_DIR)/cells.log 2>&1 \
		|| { cat $(FOUR_STATE_DIR)/cells.log; exit 1; }
	status=0; timeout 300 $(POPPY_SIM) $(FOUR_STATE_DIR)/cells.v $(CHECKS_MACROS) $(CHECKS_RTL) tests/four_state_tb.sv \
		--top four_state_tb $(2) > $(FOUR_STATE_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(FOUR_STATE_DIR)/$(1).status
	grep -v '^ *Time:' $(FOUR_STATE_DIR)/$(1).log | head -30
endef

four-state:
	$(call four_state_run,good,)
	test "$$(cat $(FOUR_STATE_DIR)/good.status)" = 0 && grep -q '^FOUR STATE PASS' $(FOUR_STATE_DIR)/good.log

# ahb_hready tied to ahb_hreadyout from time 0 never leaves X, since the
# address phase registers have no reset.
four-state-bad:
	$(call four_state_run,tied,+tie_hready)
	test "$$(cat $(FOUR_STATE_DIR)/tied.status)" != 0 && grep -q '^FOUR STATE FAIL' $(FOUR_STATE_DIR)/tied.log \
		&& grep -q 'ahb_hreadyout is' $(FOUR_STATE_DIR)/tied.log
	@echo "four-state-bad: the tied ahb_hready is rejected"
