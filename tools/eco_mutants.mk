# Mutants of the lost-write flag against the bench's lost-write runs in poppy

# The bad-input target calls make on this file again, which may be included already
ifndef ECO_MUTANTS_INCLUDED
ECO_MUTANTS_INCLUDED := 1

FLOW_HOME ?= /opt/orfs/flow
ECO_MUTANT_DIR ?= build/eco/mutants
ECO_MUTANT_PATCHES ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_THREADS ?= 4
ECO_MUTANT_TIMEOUT ?= 600
ECO_MUTANT_RUNS := $(shell python3 -c 'import json; [print(r.replace(" ", ",")) for r in json.load(open("eco/design.json"))["bench"]["plusargs"] if "test=lost_" in r]')
ECO_MUTANT_CELLS = ICGx1_ASAP7_75t_L
ECO_MUTANT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: eco-mutants eco-mutants-bad

# One run of the bench on the copy in $(1), with the plusargs in $(2) (commas for spaces), logged to $(3).
# The status file holds pass, fail or start: start when the bench never printed its first line, which
# covers a compile error.
define eco_mutant_run
	args="$$(echo $(2) | tr , ' ')"; seed=$$(echo "$$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); status=0; \
	timeout $(ECO_MUTANT_TIMEOUT) poppy sim --threads $(ECO_MUTANT_THREADS) --build-threads $(ECO_MUTANT_THREADS) \
		--timescale 1ns/1ps $(ECO_MUTANT_DIR)/cells.v rtl/macros/*.sv $(1)/rtl/hnr_*.sv $(1)/rtl/hokkaido_nr.sv \
		model/hnr_model_pkg.sv $(1)/tb/hnr_bench_pkg.sv $(1)/tb/hokkaido_nr_tb.sv --top hokkaido_nr_tb \
		--two-state=random:$$seed --two-state-module hokkaido_nr $$args +period_ns=0.7407 > $(3) 2>&1 || status=$$?; \
	if ! grep -q '^NOTE test ' $(3); then echo start; \
	elif [ $$status = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1)" = "BENCH PASS" ] \
		&& ! grep -q 'BENCH FAIL' $(3); then echo pass; \
	else echo fail; fi > $(3).status
endef

eco-mutants: eco-patch
	@test -n "$(ECO_MUTANT_RUNS)" || { echo "ECO MUTANTS FAIL: no lost-write run in eco/design.json"; exit 1; }
	@test -n "$(ECO_MUTANT_PATCHES)" || { echo "ECO MUTANTS FAIL: no mutant"; exit 1; }
	rm -rf $(ECO_MUTANT_DIR)
	mkdir -p $(ECO_MUTANT_DIR)/base
	python3 scripts/cell_models.py $(addprefix --cell ,$(ECO_MUTANT_CELLS)) --verilog $(ECO_MUTANT_DIR)/cells.v \
		$(ECO_MUTANT_LIB) > $(ECO_MUTANT_DIR)/cells.log 2>&1 || { cat $(ECO_MUTANT_DIR)/cells.log; exit 1; }
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_MUTANT_DIR)/base/
	@status=0; for run in $(ECO_MUTANT_RUNS); do \
	  log=$(ECO_MUTANT_DIR)/base/$$run.log; \
	  $(call eco_mutant_run,$(ECO_MUTANT_DIR)/base,$$run,$$log); \
	  echo "unmutated $$run: $$(cat $$log.status)"; \
	  [ "$$(cat $$log.status)" = pass ] || status=1; \
	done; \
	if [ $$status != 0 ]; then echo "ECO MUTANTS FAIL: the unmutated copy does not pass every run"; exit 1; fi
	@killed=0; total=0; broken=0; \
	for patch in $(ECO_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(ECO_MUTANT_DIR)/$$name; total=$$((total + 1)); \
	  rm -rf $$copy; cp -r $(ECO_MUTANT_DIR)/base $$copy; rm -f $$copy/*.log $$copy/*.status; \
	  if ! patch -d $$copy -p1 --quiet --no-backup-if-mismatch < $$patch > $$copy/patch.log 2>&1; then \
	    echo "$$name: ERROR, patch does not apply"; broken=$$((broken + 1)); continue; \
	  fi; \
	  if diff -q -r $(ECO_MUTANT_DIR)/base/rtl $$copy/rtl > /dev/null; then \
	    echo "$$name: ERROR, patch changes nothing"; broken=$$((broken + 1)); continue; \
	  fi; \
	  verdict=SURVIVED; by=""; \
	  for run in $(ECO_MUTANT_RUNS); do \
	    log=$$copy/$$run.log; \
	    $(call eco_mutant_run,$$copy,$$run,$$log); \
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
	  echo "ECO MUTANTS PASS $$killed/$$total killed"; \
	else \
	  echo "ECO MUTANTS FAIL $$killed/$$total killed, $$broken could not run"; exit 1; \
	fi

# A mutant list whose only entry rewrites a comment of the flag logic. It must survive, so the
# target above must fail on it.
ECO_MUTANT_BAD_DIR = $(ECO_MUTANT_DIR)/bad-input

eco-mutants-bad: eco-patch
	rm -rf $(ECO_MUTANT_BAD_DIR)
	mkdir -p $(ECO_MUTANT_BAD_DIR)/list
	sed 's|// Lost-write flag\.|// Lost-write flag (sticky).|' $(ECO_SRC)/rtl/hnr_ahb_bridge.sv > $(ECO_MUTANT_BAD_DIR)/bridge.sv
	! cmp -s $(ECO_SRC)/rtl/hnr_ahb_bridge.sv $(ECO_MUTANT_BAD_DIR)/bridge.sv
	{ echo "A comment of the flag logic is reworded, so the logic is unchanged."; \
	  diff -u --label a/rtl/hnr_ahb_bridge.sv --label b/rtl/hnr_ahb_bridge.sv \
	    $(ECO_SRC)/rtl/hnr_ahb_bridge.sv $(ECO_MUTANT_BAD_DIR)/bridge.sv; true; } > $(ECO_MUTANT_BAD_DIR)/list/comment_only.patch
	status=0; $(MAKE) --no-print-directory -f Makefile -f tools/eco_mutants.mk eco-mutants ECO_MUTANT_DIR=$(ECO_MUTANT_BAD_DIR)/run \
		ECO_MUTANT_PATCHES=$(ECO_MUTANT_BAD_DIR)/list/comment_only.patch > $(ECO_MUTANT_BAD_DIR)/run.log 2>&1 || status=$$?; \
	grep -E 'SURVIVED|^ECO MUTANTS' $(ECO_MUTANT_BAD_DIR)/run.log; \
	test $$status != 0 && grep -q '^comment_only: SURVIVED' $(ECO_MUTANT_BAD_DIR)/run.log \
		&& grep -q '^ECO MUTANTS FAIL' $(ECO_MUTANT_BAD_DIR)/run.log \
		|| { echo "eco-mutants-bad: the check passed a mutant that changes nothing"; exit 1; }
	@echo "eco-mutants-bad: the unchanged mutant is reported as a survivor"

endif
