# Mutants of the lost-write flag against the bench's lost-write runs in poppy

# The bad-input target calls make on this file again, which may be included already
ifndef FLAG_MUTANTS_INCLUDED
FLAG_MUTANTS_INCLUDED := 1

FLOW_HOME ?= /opt/orfs/flow
FLAG_MUTANT_DIR ?= build/mutants/flag
FLAG_MUTANT_PATCHES ?= $(sort $(wildcard tests/mutants/*.patch))
FLAG_MUTANT_THREADS ?= 4
FLAG_MUTANT_TIMEOUT ?= 600
FLAG_MUTANT_RUNS := $(shell python3 -c 'import json; [print(r.replace(" ", ",")) for r in json.load(open("design.json"))["bench"]["plusargs"] if "test=lost_" in r]')
FLAG_MUTANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLAG_MUTANT_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FLAG_MUTANT_CELLS = ICGx1_ASAP7_75t_L
FLAG_MUTANT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: flag-mutants flag-mutants-bad

# One run of the bench on the RTL under $(1), with the plusargs in $(2) (commas for spaces), logged to
# $(3). The status file holds pass, fail or start: start when the bench never printed its first line,
# which covers a compile error.
define flag_mutant_run
	args="$$(echo $(2) | tr , ' ')"; seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); status=0; \
	timeout $(FLAG_MUTANT_TIMEOUT) poppy sim --threads $(FLAG_MUTANT_THREADS) --build-threads $(FLAG_MUTANT_THREADS) \
		--timescale 1ns/1ps $(FLAG_MUTANT_DIR)/cells.v rtl/macros/*.sv $(addprefix $(1)/,$(FLAG_MUTANT_RTL)) \
		$(FLAG_MUTANT_BENCH) --top hokkaido_nr_tb \
		--two-state=random:$$seed --two-state-module hokkaido_nr $$args +period_ns=0.7407 > $(3) 2>&1 || status=$$?; \
	if ! grep -q '^NOTE test ' $(3); then echo start; \
	elif [ $$status = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1)" = "BENCH PASS" ] \
		&& ! grep -q 'BENCH FAIL' $(3); then echo pass; \
	else echo fail; fi > $(3).status
endef

# The unmutated runs use rtl/ itself, and each mutant a copy of rtl/ with its patch.
flag-mutants:
	@test -n "$(FLAG_MUTANT_RUNS)" || { echo "FLAG MUTANTS FAIL: no lost-write run in design.json"; exit 1; }
	@test -n "$(FLAG_MUTANT_PATCHES)" || { echo "FLAG MUTANTS FAIL: no mutant"; exit 1; }
	rm -rf $(FLAG_MUTANT_DIR)
	mkdir -p $(FLAG_MUTANT_DIR)/base
	python3 scripts/cell_models.py $(addprefix --cell ,$(FLAG_MUTANT_CELLS)) --verilog $(FLAG_MUTANT_DIR)/cells.v \
		$(FLAG_MUTANT_LIB) > $(FLAG_MUTANT_DIR)/cells.log 2>&1 || { cat $(FLAG_MUTANT_DIR)/cells.log; exit 1; }
	@status=0; for run in $(FLAG_MUTANT_RUNS); do \
	  log=$(FLAG_MUTANT_DIR)/base/$$run.log; \
	  $(call flag_mutant_run,.,$$run,$$log); \
	  echo "unmutated $$run: $$(cat $$log.status)"; \
	  [ "$$(cat $$log.status)" = pass ] || status=1; \
	done; \
	if [ $$status != 0 ]; then echo "FLAG MUTANTS FAIL: the unmutated RTL does not pass every run"; exit 1; fi
	@killed=0; total=0; broken=0; \
	for patch in $(FLAG_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(FLAG_MUTANT_DIR)/$$name; total=$$((total + 1)); \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  if ! patch -d $$copy -p1 --quiet --no-backup-if-mismatch < $$patch > $$copy/patch.log 2>&1; then \
	    echo "$$name: ERROR, patch does not apply"; broken=$$((broken + 1)); continue; \
	  fi; \
	  if diff -q -r rtl $$copy/rtl > /dev/null; then \
	    echo "$$name: ERROR, patch changes nothing"; broken=$$((broken + 1)); continue; \
	  fi; \
	  verdict=SURVIVED; by=""; \
	  for run in $(FLAG_MUTANT_RUNS); do \
	    log=$$copy/$$run.log; \
	    $(call flag_mutant_run,$$copy,$$run,$$log); \
	    case $$(cat $$log.status) in \
	      fail) verdict=killed; by=$$run; break ;; \
	      start) verdict=ERROR; by="$$run did not start"; break ;; \
	    esac; \
	  done; \
	  case $$verdict in \
	    killed) killed=$$((killed + 1)); \
	      echo "$$name: killed by $$by ($$(grep -m1 'BENCH FAIL' $$copy/$$by.log | cut -c1-150))" ;; \
	    ERROR) broken=$$((broken + 1)); echo "$$name: ERROR, $$by (see $$copy)" ;; \
	    *) echo "$$name: SURVIVED every lost-write run" ;; \
	  esac; \
	done; \
	if [ $$killed = $$total ] && [ $$broken = 0 ]; then \
	  echo "FLAG MUTANTS PASS $$killed/$$total killed"; \
	else \
	  echo "FLAG MUTANTS FAIL $$killed/$$total killed, $$broken could not run"; exit 1; \
	fi

# A mutant list whose only entry rewrites a comment of the flag logic. It must survive, so the
# target above must fail on it.
FLAG_MUTANT_BAD_DIR = build/mutants/flag-bad

flag-mutants-bad:
	rm -rf $(FLAG_MUTANT_BAD_DIR)
	mkdir -p $(FLAG_MUTANT_BAD_DIR)/list
	sed 's|// Lost-write flag\.|// Lost-write flag (sticky).|' rtl/hnr_ahb_bridge.sv > $(FLAG_MUTANT_BAD_DIR)/bridge.sv
	! cmp -s rtl/hnr_ahb_bridge.sv $(FLAG_MUTANT_BAD_DIR)/bridge.sv
	{ echo "A comment of the flag logic is reworded, so the logic is unchanged."; \
	  diff -u --label a/rtl/hnr_ahb_bridge.sv --label b/rtl/hnr_ahb_bridge.sv \
	    rtl/hnr_ahb_bridge.sv $(FLAG_MUTANT_BAD_DIR)/bridge.sv; true; } > $(FLAG_MUTANT_BAD_DIR)/list/comment_only.patch
	status=0; $(MAKE) --no-print-directory -f Makefile -f tools/flag_mutants.mk flag-mutants FLAG_MUTANT_DIR=$(FLAG_MUTANT_BAD_DIR)/run \
		FLAG_MUTANT_PATCHES=$(FLAG_MUTANT_BAD_DIR)/list/comment_only.patch > $(FLAG_MUTANT_BAD_DIR)/run.log 2>&1 || status=$$?; \
	grep -E 'SURVIVED|^FLAG MUTANTS' $(FLAG_MUTANT_BAD_DIR)/run.log; \
	test $$status != 0 && grep -q '^comment_only: SURVIVED' $(FLAG_MUTANT_BAD_DIR)/run.log \
		&& grep -q '^FLAG MUTANTS FAIL' $(FLAG_MUTANT_BAD_DIR)/run.log \
		|| { echo "flag-mutants-bad: the check passed a mutant that changes nothing"; exit 1; }
	@echo "flag-mutants-bad: the unchanged mutant is reported as a survivor"

endif
