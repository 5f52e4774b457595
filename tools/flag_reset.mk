# Lost-write flag from random start states through each reset, in poppy

# The targets call make on this file again, which may be included already
ifndef FLAG_RESET_INCLUDED
FLAG_RESET_INCLUDED := 1

FLOW_HOME ?= /opt/orfs/flow
FLAG_RESET_DIR ?= build/checks/flag-reset
FLAG_RESET_SOURCE ?= .
FLAG_RESET_SEEDS ?= 1 2 3 4 5 6 7 8
FLAG_RESET_RESETS ?= both rst_n
FLAG_RESET_JOBS ?= 4
FLAG_RESET_TIMEOUT ?= 300
FLAG_RESET_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLAG_RESET_CELLS = ICGx1_ASAP7_75t_L
FLAG_RESET_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
FLAG_RESET_LOGS = $(foreach reset,$(FLAG_RESET_RESETS),\
	$(foreach seed,$(FLAG_RESET_SEEDS),$(FLAG_RESET_DIR)/$(reset)-$(seed).log))

.PHONY: flag-reset flag-reset-bad flag-reset-runs

$(FLAG_RESET_DIR)/cells.v:
	mkdir -p $(@D)
	python3 scripts/cell_models.py $(addprefix --cell ,$(FLAG_RESET_CELLS)) --verilog $@ $(FLAG_RESET_LIB) \
		> $(@D)/cells.log 2>&1 || { cat $(@D)/cells.log; exit 1; }

# One run for each seed and reset case, one thread each. The seed draws the start
# state of every flip-flop and memory word of the block and the test's own
# timing. The status file holds the exit code, or start when the test never
# printed its reset line, which covers a compile error.
$(FLAG_RESET_DIR)/%.log: $(FLAG_RESET_DIR)/cells.v
	reset=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); status=0; \
	timeout $(FLAG_RESET_TIMEOUT) poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps \
		$(FLAG_RESET_DIR)/cells.v rtl/macros/*.sv $(addprefix $(FLAG_RESET_SOURCE)/,$(FLAG_RESET_RTL)) \
		tests/flag_reset_tb.sv --top flag_reset_tb --two-state=random:$$seed --two-state-module hokkaido_nr \
		+reset=$$reset +seed=$$seed > $@.run 2>&1 || status=$$?; \
	if grep -q -E '^(hresetn|rst_n alone) low' $@.run; then echo $$status; else echo start; fi > $(@:.log=.status); \
	mv $@.run $@

flag-reset-runs: $(FLAG_RESET_LOGS)

# Passes when every run passes and at least one start state held LOST = 1
# before hresetn, so that the clear was exercised.
flag-reset:
	rm -rf $(FLAG_RESET_DIR)
	$(MAKE) --no-print-directory -f tools/flag_reset.mk -j $(FLAG_RESET_JOBS) flag-reset-runs \
		FLAG_RESET_DIR=$(FLAG_RESET_DIR) FLAG_RESET_SOURCE=$(FLAG_RESET_SOURCE)
	@passed=0; total=0; cleared=0; set_after_rst_n=0; rst_n_runs=0; \
	for log in $(FLAG_RESET_LOGS); do \
	  name=$$(basename $$log .log); total=$$((total + 1)); status=$$(cat $${log%.log}.status); \
	  line=$$(grep -E '^FLAG RESET (both|rst_n) seed' $$log); \
	  echo "$${line:-$$name: no result line}"; \
	  if [ "$$status" = 0 ] && grep -q '^FLAG RESET PASS' $$log && ! grep -q 'FLAG RESET FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "$$name: FAIL (exit $$status)"; grep -E '^(ERROR|Error|FATAL|Fatal)|FLAG RESET FAIL' $$log | head -6; \
	  fi; \
	  case "$$line" in \
	    "FLAG RESET both"*"start LOST 1"*) cleared=$$((cleared + 1)) ;; \
	    "FLAG RESET rst_n"*) rst_n_runs=$$((rst_n_runs + 1)); \
	      case "$$line" in *"LOST 1 with no write"*) set_after_rst_n=$$((set_after_rst_n + 1)) ;; esac ;; \
	  esac; \
	done; \
	echo "hresetn with rst_n: $$cleared start states with LOST = 1;" \
	  "rst_n alone: LOST = 1 in $$set_after_rst_n of $$rst_n_runs first reads"; \
	if [ $$passed = $$total ] && [ $$cleared -gt 0 ]; then \
	  echo "FLAG RESET PASS $$passed/$$total runs"; \
	elif [ $$passed = $$total ]; then \
	  echo "FLAG RESET FAIL: no start state held LOST = 1 before hresetn, so the clear was not exercised"; exit 1; \
	else \
	  echo "FLAG RESET FAIL $$passed/$$total runs passed"; exit 1; \
	fi

# Two faults, each on a copy of rtl/, and the message by which the test must
# reject it: hresetn no longer clears the flag, and a word read of LOAD never
# completes.
FLAG_RESET_BAD_DIR = build/checks/flag-reset-bad
FLAG_RESET_FAULTS = tests/mutants/bus_reset_removed.patch:first_LOAD_read_after_hresetn_gave_00000004 \
	tests/faults/load_read_stalls.patch:the_bus_hangs_in_the_data_phase_of_the_read_of_0000c

flag-reset-bad:
	rm -rf $(FLAG_RESET_BAD_DIR)
	@status=0; for fault in $(FLAG_RESET_FAULTS); do \
	  patch=$${fault%%:*}; expect="$$(echo $${fault#*:} | tr _ ' ')"; name=$$(basename $$patch .patch); \
	  copy=$(FLAG_RESET_BAD_DIR)/$$name; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -d $$copy -p1 --quiet --no-backup-if-mismatch < $$patch > $$copy/patch.log 2>&1 \
	    || diff -q -r rtl $$copy/rtl > /dev/null; then \
	    echo "$$name: the fault does not apply or changes nothing"; status=1; continue; \
	  fi; \
	  run=0; $(MAKE) --no-print-directory -f tools/flag_reset.mk flag-reset FLAG_RESET_DIR=$$copy/run \
	    FLAG_RESET_SOURCE=$$copy > $$copy/run.log 2>&1 || run=$$?; \
	  echo "$$name: $$(grep -m1 -F "$$expect" $$copy/run.log | cut -c1-150)"; \
	  echo "$$name: $$(grep '^FLAG RESET \(PASS\|FAIL\)' $$copy/run.log | tail -1)"; \
	  if [ $$run != 0 ] && grep -q '^FLAG RESET FAIL' $$copy/run.log && grep -q -F "$$expect" $$copy/run.log; then \
	    echo "$$name: rejected"; \
	  else \
	    echo "$$name: the test did not reject the fault with '$$expect'"; status=1; \
	  fi; \
	done; \
	if [ $$status != 0 ]; then echo "flag-reset-bad: a fault was not rejected"; exit 1; fi
	@echo "flag-reset-bad: both faults are rejected"

endif
